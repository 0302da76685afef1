# The aim's coupling term alone: its fitted terms stay out, so that with
# -coupling 1 the timer reads exactly as without the aim, and the change
# that -coupling 2 makes is the tool's estimate of switching neighbours.
set_signoff_parts -fitted_terms 0
set_signoff_aim -coupling 2

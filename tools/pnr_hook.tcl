# The layout tool cures by default the nets into and over hardened blocks that
# switching neighbours could slow, although sign-off times no crosstalk. At
# the top that took some 17,000 placement and 10,600 global-route buffers, so
# it is turned off; the setting is kept in the database.
set_signoff_parts -noise_cures 0

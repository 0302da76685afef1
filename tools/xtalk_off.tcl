# The aim is kept in the database, and later stages must time as sign-off
# does, without the estimate.
set_signoff_aim -off

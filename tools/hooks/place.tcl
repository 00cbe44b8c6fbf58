# The router's own cures against crosstalk buffer nets that no limit asks for, and
# the setting stays in the database for every later stage.
set_signoff_parts -noise_cures 0

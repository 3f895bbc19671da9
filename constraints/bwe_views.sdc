# ==============================================================================
# bwe_views.sdc
# Functional constraints without drivers, for timing views
# ==============================================================================

# write_timing_model counts the driving cell of a clock port into every arc of
# the model, so the timing views are written from the functional constraints
# without any driving cell. OpenSTA has no command that removes one, so
# set_driving_cell is replaced by an empty command while bwe_func.sdc is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

try {
  source [file join [file dirname [info script]] bwe_func.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}

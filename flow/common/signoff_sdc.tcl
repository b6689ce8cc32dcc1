# SIGN-OFF ADDITIONS
# Sign-off reads a setup's sdc_signoff after each mode's SDC (the lane's
# clock port driver). Repairs and reports read it too, so that they see
# the clock slew and port path hold that sign-off sees: without it the
# lane's flow read +3.2 ps of hold at SS on the path from scan_in[2] to its
# chain head, where sign-off read -2.6 ps.
if {[info exists sdc_signoff]} {
  read_sdc $sdc_signoff
}

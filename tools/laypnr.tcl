# =====================================================================
# laypnr.tcl : laypnr settings that OpenROAD does not have
# =====================================================================

# laypnr's repairs buffer nets into and over hardened blocks against
# crosstalk, which no sign-off limit asks for. At the top that took
# thousands of buffers on global routes and overflowed, so it is off.
set_signoff_parts -noise_cures 0

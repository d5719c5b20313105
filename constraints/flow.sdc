# siarnaq_adr layout constraints

source [file join [file dirname [info script]] func.sdc]

# Free scan_en and test_mode, so that repair also sees the scan-enable network, the shift paths
# and the reset bypass at the functional periods.
# Sign-off holds them again by the case analysis of each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

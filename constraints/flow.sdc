# siarnaq_adr layout constraints

source [file join [file dirname [info script]] func.sdc]

# Free scan_en and test_mode, so that repair also sees the shift paths and the reset bypass.
# Sign-off holds them again in each mode by the case analysis of func.sdc and shift.sdc.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

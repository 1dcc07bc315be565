# Flow constraints: the functional mode with the test controls left free
source $::env(MSER_FUNC_SDC)

# Freeing scan_en times the shift paths at the functional period, so that
# hold repair covers the chains as well. Sign-off holds both controls by
# case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

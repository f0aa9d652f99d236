# Layout constraints: the functional mode with scan_en left free

source [file join [file dirname [info script]] dre_func.sdc]

# Released so that placement and repair also time the scan paths, which the
# chains only get after synthesis. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# Layout constraints: the functional mode with scan_en left free

source [file join [file dirname [info script]] dre_func.sdc]

# Released so that placement and repair also time the scan paths, which the
# chains only get after synthesis. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en changes only in shift mode, whose 10 ns clock sign-off times it at, and is held at 0
# in the functional mode. Its setup paths at this clock are left out, so that repair does not
# spend itself on a tree that never switches at speed; its hold paths stay.
set_false_path -setup -from [get_ports scan_en]

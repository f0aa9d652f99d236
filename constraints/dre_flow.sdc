# Layout constraints: the functional mode with scan_en left free

source [file join [file dirname [info script]] dre_func.sdc]

# Released so that placement and repair also time the scan paths, which the
# chains only get after synthesis. Sign-off holds scan_en at 0 in the functional mode.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in shift mode, where sign-off times it against the 10 ns clock with the
# 2.5 ns budget of every port. Its setup paths at this clock are left out, so that repair does
# not spend itself on a tree that never switches at speed. Its hold paths, which have the same
# minimum delay of 0 in both modes, stay.
set_false_path -setup -from [get_ports scan_en]

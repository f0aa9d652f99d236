Sign-off R26: the first recording run of release 2.3, failed
=============================================================

Run R26 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 6327aa8, from
a clean checkout with an empty build folder and the locked limits beside
it. It built the RTL with the weak-match marking in release 2.2's die and
pins with the ECO hold margin of 10.6 ps, the layout of L2
(``weak_marks_layout.rst``) byte for byte, and rebuilt release 2.2 from
599c915 for the frozen check and the views report. It took 36 minutes at
four threads.

The sign-off command passed 29 checks, both goals and ``frozen`` among
them, and failed ``faults``: the planted fault ``dropped_arc`` runs ``make
check-model``, and that check already failed on the clean build. The
target's own run of ``check-model`` failed the same way, and every other
own check passed.

::

    PASS  frozen       4 of 4 items passed, 362 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR faults       2 of 3 items passed, 55 s
            error dropped_arc: the command fails without the fault: make[1]: *** [scripts/views.mk:60: check-model] Error 1
    figures: ... power_mw=106.99 period_ns=0.833 setup_slack_ns=0.013751 hold_slack_ns=0.008846
    SIGNOFF FAIL dre (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

    FAIL hold off by +4.59 ps: desc_data[342]
    FAIL hold off by +3.00 ps: desc_data[340]
    FAIL hold off by +3.47 ps: desc_data[339]
    hold: model minus flat at most +4.59 ps (desc_data[342]) ...
    ports compared 754, untimed on both sides 8, 3 failed, see build/dre/views/check_model_slow.txt

Diagnosis
---------

The timing model of the block may differ from flat timing by 3 ps at any
port (Helmond-DRE specification, Port timing). Three ``desc_data`` bits
missed that at both corners, the model reading hold up to 4.7 ps more
optimistically. All three are among the 40 bits whose input buffer
registers the placer drew east: the registers of header words 3 and 10
(the cost limit, the gain and offset) stood beside the subpixel fitter,
and 40 entries of the input buffer followed them to x = 152 to 180 um,
where release 2.2 kept every entry within 73 um of the west edge. The
west inputs' delay cells went with them, and the placer's timing-driven
repair rebuffered 36 of those port nets. Each such port then drove a long
net, 15 fF at its pin (1.3 fF before), while the model sees only a lumped
pin capacitance and so gives the driving cell a larger delay than flat
timing, which sees the wire's resistance shield part of it.

Fix
---

Six trial layouts of the same RTL, each built through the ECO stage in a
scratch build, looked for a flow that keeps those port nets short
(``weak_marks_layout.rst``, trials F1 to F6). F6 keeps only the west
inputs' delay cells, with their port nets, out of every repair from before
global placement on, and moves each to its pin once global placement is
done. Its timing model agrees with flat timing within 2.31 ps at every
port. R27 is the recording run with that flow.

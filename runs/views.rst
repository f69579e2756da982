Hand-off views of both databases
================================

The views run is ``make views`` (the Makefile rules of commit 5d1436b, which build
``views/`` and ``views_eco/``) on the release run's frozen database (commit 3de2cf8) and on the
ECO database of the kit ECO trial on the frozen database of 78259b3, which is byte for byte the
same frozen database. Both were copied into a build folder of their own, and make was told not to
rebuild them (``-o``). Every OpenROAD session ran at two threads, one at a time.

Every view file was built and none is empty:

===============================  ==============  ==============
file                             views/          views_eco/
===============================  ==============  ==============
utx.gds                          149,910,824     154,733,850
utx.v                            30,643,492      31,644,620
utx_max.spef                     109,505,065     116,264,949
utx_ss.lib                       306,340         306,346
utx.lef                          69,766          69,766
utx_func.sdc                     179,779         175,363
utx_shift.sdc                    203,602         191,098
utx_pin_order.csv                23,033          23,033
===============================  ==============  ==============

The ss, tt and ff views differ in all 1,609 value tables in both sets. The LEF abstracts and the
pin orders of the two databases are identical, as the ECO keeps outline and pins. The SerDes black
box written from each database equals the committed ``views/serdes``; pointed at a copy with a
setup of 4.0 ns, make stopped on the difference. Each mode's SDC, read back at another corner,
gave the recorded slack: -0.61 ns setup at ss and -0.01 ns shift hold at ff on the frozen
database, -1.53 ns setup at ss on the ECO database.

``write_sdc`` writes the tt library's name into the scan flops' ``set_disable_timing`` queries,
which then match nothing at ss or ff, so ``flow/views.tcl`` rewrites them to ``*/`` (12 queries).
The functional Liberty view now follows sign-off's functional mode and has no arcs on
``scan_in``. The Liberty views give ``VDD`` and ``VSS`` as plain inputs without timing, and the
netlist has no supply ports; both come from the tools' writers. No shift-mode Liberty view is
written. The ECO set comes from the older ECO trial; the ECO database of the current ECO stages
has not been built.

Hand-off views of both databases
================================

Release 1.0 (run R4)
--------------------

The views of release 1.0 were built by its ``make signoff`` at commit 2fd5a78, the frozen set from
run R4's final database and the ECO set from the kit-update ECO database, each OpenROAD session at
the Makefile's eight threads. Every file was built and none is empty:

===============================  ==============  ==============
file                             views/          views_eco/
===============================  ==============  ==============
utx.gds                          152,213,406     156,989,584
utx.v                            31,007,140      32,034,917
utx_max.spef                     112,596,472     119,136,344
utx_ss.lib                       306,417         306,437
utx.lef                          69,766          69,766
utx_func.sdc                     174,307         175,811
utx_shift.sdc                    192,990         193,698
utx_pin_order.csv                23,033          23,033
===============================  ==============  ==============

The LEF abstracts and the pin orders of the two databases are byte for byte the same
(``utx_pin_order.txt`` apart from its first line, which names the database), and make compared
the SerDes black box written from each database with the committed ``views/serdes``. The timing
models now give ``VDD`` and ``VSS`` as power and ground pins on voltage maps. The read-back of each
mode's SDC at another corner, below for run R2, was not repeated for release 1.0.

Run R2
------

The views are run R2's. In a clean clone, R2 made the global route and the detailed route with
the flow of commit 8bcb5c5, and then ran ``make frozen-views`` at commit 2601f3a, whose flow files
are the same. That target made the final database, its GDS and extractions, and the frozen
database's views in ``views/``. ``make eco`` then made the kit-update ECO database with the ECO
scripts of commit 2ea2516, and ``make signoff`` at commit e926185, whose views rules are those of
2601f3a, built the ECO's views in ``views_eco/`` before its sign-off. Every OpenROAD session ran
at the Makefile's eight threads.

Every view file was built and none is empty:

===============================  ==============  ==============
file                             views/          views_eco/
===============================  ==============  ==============
utx.gds                          151,309,372     155,913,552
utx.v                            30,782,629      31,792,300
utx_max.spef                     111,425,460     117,864,565
utx_ss.lib                       306,339         306,347
utx.lef                          69,766          69,766
utx_func.sdc                     174,755         173,531
utx_shift.sdc                    190,486         189,830
utx_pin_order.csv                23,033          23,033
===============================  ==============  ==============

The ss, tt and ff views differ in all 1,609 value tables in both sets. The LEF abstracts and the
pin orders of the two databases are identical (``utx_pin_order.txt`` apart from its first line,
which names the database), as the ECO keeps outline and pins. Both are also byte for byte those of
the release run's frozen views. The SerDes black box written from each database equals the
committed ``views/serdes``, which make compared itself. Its failing case, a copy with a setup of
4.0 ns, was shown by the earlier views run on the release run's database and was not repeated.

Each mode's SDC, read back at another corner than tt, where it was written, on the view's own
extraction, gave the recorded slack on the worst paths. The frozen database's figures are
sign-off's. The ECO's sign-off had not ended, so its figures are those of ``make eco-timing``
(``eco/kit_eco_report.tcl``), which times each mode on the kit update's extraction.

=====================================  ===============  ===============
database, mode, corner, check          read back (ns)   recorded (ns)
=====================================  ===============  ===============
frozen, func, ss, setup                +0.080           +0.080
frozen, func, ss, hold                 +0.153           +0.153
frozen, func, ff, hold                 +0.061           +0.061
frozen, shift, ff, hold                +0.023           +0.023
frozen, shift, ss, recovery            +16.405          +16.477
ECO, func, ss, setup                   -0.063           -0.063
ECO, func, ff, hold                    +0.054           +0.054
ECO, shift, ff, hold                   -0.034           -0.034
ECO, shift, ss, recovery               +16.397          +16.596
=====================================  ===============  ===============

The recovery paths start at ``rst_line_n`` and read less from the SDC files, by 0.072 and 0.199
ns. Their input delay counts from a reference pin, the register nearest the mean clock arrival.
The files keep the register chosen at tt (``u_fec.parity_hold[63]`` in the frozen database,
``u_fec.parity_state[7]`` in the ECO), while sign-off and our report choose again at each corner
(``u_pcs.pair[28].even_block[10]`` at ss in the frozen database), so every path that starts or
ends at a port, the SerDes outputs aside, can differ in the same way at ss and ff.

``write_sdc`` writes the tt library's name into the scan flops' ``set_disable_timing`` queries,
which then match nothing at ss or ff, so ``flow/views.tcl`` rewrites them to ``*/`` (12 queries in
the functional SDC, none in the shift SDC). The functional Liberty view follows sign-off's
functional mode and has no arcs on ``scan_in``, ``scan_en`` or ``test_mode``. The Liberty views
give ``VDD`` and ``VSS`` as plain inputs without timing, and the netlist has no supply ports. Both
come from the tools' writers. No shift-mode Liberty view is written.

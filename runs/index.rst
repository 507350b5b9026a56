Runs
====

Every run that decided something, with its record. Figures are at SS in functional mode with ideal clocks, from
placement, unless the record says otherwise. Nothing has been routed yet, so hold, DRC and routed overflow are not
available.

========= ========== ================ ========= ========= =========== ============= ========= ========================
Level     Run        Stage reached    WNS (ps)  TNS (ps)  Hold (ps)   GR overflow   DRC       Area (um2, cells/total)
========= ========== ================ ========= ========= =========== ============= ========= ========================
gsu_bank  1          global placement -0.59     -1.47     not read    not run       not run   n/a
gsu_bank  2          global placement -0.63     -1.43     not read    not run       not run   n/a
gsu_bank  3          global placement +52.6     0         not read    not run       not run   n/a
gsu_bank  4, 5       detailed place   failed (DPL-0036, DPL-0033)
gsu_bank  6          global placement +62.1     0         +19.8 (FF)  0 (trial)     not run   n/a
gsu_bank  7          global placement +56.3     0         +19.1 (FF)  not run       not run   2,768 / 5,015
gsu       spine 38   global placement +42.6     0         not read    325,297       not run   see record
gsu       spine 48   global placement +2.9      0         not read    197,328       not run   see record
gsu       final      global placement 0 (met)   0         met (FF)    220,264       not run   see record
gsu       r3         global placement +4.8      0         +0.5 (FF)   not run       not run   5,345 (cells)
========= ========== ================ ========= ========= =========== ============= ========= ========================

The top's run "final" used the final RTL without scan flops, and r3 the same RTL with scan flops. Records:
``gsu_bank/place.rst`` (partition runs), ``gsu/top-place.rst`` (top runs), ``mutants.rst`` (the first
mutant run). The Murphi model runs are recorded in ``model/murphi/README.rst``.

Runs
====

Each row is one run of the flow that decided something. Slack is setup
slack at the slow corner (SS, 0.63 V, 100 C) with OCV derates and
uncertainty, from the flow's own timer after the named stage, with ideal
clocks and estimated wires before routing. Figures that involve the macros
rest on their typical-only Liberty, derated by 10%, so they are estimates.
The pictures under ``pictures/`` are written by ``make pictures`` and
reduced to 1200 pixels wide for the repository.

========== =========== ============== ======== ========= ===== ========= ====== ============ ==========================
Date       Level       Stage          WNS (ps) TNS (ps)  Hold  Overflow  DRC    Area (um2)   Record
========== =========== ============== ======== ========= ===== ========= ====== ============ ==========================
2026-12-20 ilkn_port   placement      +1.0     0         n/r   n/r       n/r    8,288        `placement <2026-12-20-placement.rst>`_
2026-12-20 ilkn_switch placement      -0.4     -0.6      n/r   n/r       n/r    63,787       `placement <2026-12-20-placement.rst>`_
2026-12-20 ilkn_switch global route   -91.7    -16,034   n/r   17,807    n/r    63,787       `placement <2026-12-20-placement.rst>`_
========== =========== ============== ======== ========= ===== ========= ====== ============ ==========================

n/r: not reached at that stage (hold is judged after the clock tree, DRC
after detailed routing). The top's area counts the four partitions and the
eight tables as placed blocks.

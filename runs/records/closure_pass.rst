.. ==========================================================================
.. closure_pass.rst : second pass of both levels toward sign-off
.. ==========================================================================

Second pass toward sign-off
===========================

The second pass rebuilds both levels at 16 recursion units, with the RTL
change for the review of the first full pass (local reset copies, scan port
stages at the top, copies of the pass terms beside each bank recursion), the
quadrant at the specification's 53% start, the quadrant port budgets set from
flat timing, a clock buffer of its own at each SRAM clock pin, and the top's
M5 straps at the quadrant's pitch. Its runs start at 26 in runs/index.rst.

Quadrant at 53%, global-route trial (run 26)
--------------------------------------------

The first trial placed the quadrant of the unchanged RTL with only
``RECURSION_UNITS`` set to 16 (34,619 cells, 4,411 um2) at 53% on a die of
143.75 x 125.01 um (17,970 um2, against the goal of 18,600), with the column
pitch at 15.98 um and the channel on the pins' side at 7.61 um. The flow was
that of commit 7e23477 at eight threads, in a scratch build.

The full global route converged with no overflow at the flow's settings::

    M2              335534        155259           46.27%             0 /  0 /  0
    M3              422595        233248           55.19%             0 /  0 /  0
    M4              340372        117012           34.38%             0 /  0 /  0
    M5              299016         85866           28.72%             0 /  0 /  0
    Total          1397517        591385           42.32%             0 /  0 /  0

Placement read +5.9 ps at SS (57%), the clock tree -30.3 ps, and the global
route -109.7 ps before repair and -72.8 ps after it, hold +7.6 ps at FF. The
worst paths run from ``u_control/window[4]_reg`` to the group wraps of the
bank recursions, the path of finding 10 that the RTL change takes apart, and
from the pass inputs into ``u_control``, which the new spine input budget of
470 ps gives another 100 ps. Detailed routing went from 14,872 markers to
2,996 in its first pass and was stopped in its third, since the RTL change
replaced the netlist. The trial showed that the arrangement of the first pass
routes at 53% with 16 units, so the floorplan was kept as it is.

Quadrant of the RTL change (run 27)
-----------------------------------

The RTL change gave 32,590 cells (4,234 um2) and a die of 142.29 x 123.93 um
(17,634 um2) at 53%, built by ``make quadrant THREADS=8``. Its first global
route converged with no overflow (44.8% usage), but the incremental route
after timing repair did not: it ran 19 rounds over 7,141 nets in 40 minutes
and was stopped. A full route at the same 25% adjustment then left 12
overflowing edges on M4 and M5, and the router's own message asked for 20%::

    Total          1360250        667184           49.05%             1 /  1 / 12
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%

The flow now cuts the incremental route short at five rounds and, if it
leaves overflow, routes again in full at five points less adjustment. That
route converged at 20% with no overflow::

    Total          1408007        623210           44.26%             0 /  0 /  0
    After repair, overflow 0
    slow setup WNS   -30.5 ps  TNS    -254.1 ps  hold WNS    24.2 ps
    fast setup WNS    77.3 ps  TNS       0.0 ps  hold WNS   -10.9 ps

The clock tree took the 38 SRAM clock pins off the tree and gave each a
buffer of its own. The worst paths at global route are the banks'
``read_offset_held`` and write-return registers, the new pass-term copies in
``g_bank[3].u_recursion`` and the units' reset copies, which take
``reset_n`` from the spine edge.

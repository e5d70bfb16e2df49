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

.. ==========================================================================
.. index.rst : table of implementation runs
.. ==========================================================================

======================
Jerboa-ILV run table
======================

Each row is one run of the flow at the commit named, at SS (0.63 V, 100 C)
with 5% derates, 10% on the typical-only SRAM views and 27 ps setup
uncertainty. Placement figures use ideal clocks and estimated wires. Hold is
before hold repair unless the stage is a clock tree or later. Runs that
decided something have a record in runs/records/.

===  ===========  ==================  =======  ========  ========  =======  ========  =====  =========  =====================
No.  Commit       Level, stage        WNS ps   TNS ps    Hold ps   Overfl.  DRC       Util.  Area um2   Record
===  ===========  ==================  =======  ========  ========  =======  ========  =====  =========  =====================
1    1af171a      quadrant, synth     n/a      n/a       n/a       n/a      n/a       n/a    4,948      first_synthesis.rst
2    1af171a      quadrant, place     -0.4     -1.0      +8.3      n/a      n/a       56.3%  10,205     first_placement.rst
3    1af171a      quadrant, CTS       -5.1     -10.7     +28.2     n/a      n/a       60.0%  11,034     first_placement.rst
4    bc74f8e      top, place (1)      -32.0    -784      -8.4      0        n/a       n/a    n/a        first_placement.rst
5    65b92ef      quadrant, place     -24.2    -24.2     +6.9      n/a      n/a       56.0%  10,352     frozen_placement.rst
6    65b92ef      top, place          +8.5     0.0       -9.2      0        n/a       83.0%  80,671     frozen_placement.rst
7    65b92ef      quadrant, CTS       -5.5     -22.5     +26.9     n/a      n/a       60.0%  11,039     quadrant_global_route.rst
8    65b92ef      quadrant, GRT       n/a      n/a       n/a       7,290    not run   60.0%  11,039     quadrant_global_route.rst
9    65b92ef      top, CTS (2)        -155.1   n/a       +14.0     n/a      n/a       n/a    n/a        top_clock_tree.rst
10   65b92ef      quadrant, GRT       n/a      n/a       n/a       3,911    not run   56.0%  10,356     quadrant_global_route.rst
11   65b92ef      quadrant, GRT       n/a      n/a       n/a       2,351    not run   56.0%  10,366     quadrant_global_route.rst
12   65b92ef      quadrant, GRT       n/a      n/a       n/a       18       not run   51.0%  10,382     quadrant_global_route.rst
13   54f8798      quadrant, place     -4.8     -6.5      +7.6      n/a      n/a       51.0%  10,383     quadrant_route.rst
14   54f8798      quadrant, CTS       -8.2     -179.3    +11.1     n/a      n/a       55.0%  11,119     quadrant_route.rst
15   54f8798      quadrant, GRT       -24.5    -161.5    +12.8     0        n/a       55.0%  11,145     quadrant_route.rst
16   54f8798      quadrant, route     -10.3    -46.0     +8.0      0        1         55.0%  11,145     quadrant_route.rst
17   037fab3      quadrant, final     -12.1    -17.1     +10.3     0        0         55.0%  11,154     signoff_first_pass.rst
18   b93878c      top, GRT trial      n/a      n/a       n/a       24,388   not run   81.0%  89,069     signoff_first_pass.rst
19   b93878c      top, GRT trial      n/a      n/a       n/a       573      not run   81.0%  89,052     signoff_first_pass.rst
20   cb2a825      quadrant, final     -6.6     -11.6     +12.9     0        0         54.0%  11,014     signoff_first_pass.rst
21   8bf6d39      top, place          -19.1    -28.8     +0.3      n/a      n/a       80.0%  88,441     signoff_first_pass.rst
22   8bf6d39      top, CTS            +1.0     0.0       +11.3     n/a      n/a       81.0%  89,052     signoff_first_pass.rst
23   01976d4      top, GRT            -12.5    -20.7     +1.3      0        n/a       81.0%  89,078     signoff_first_pass.rst
24   01976d4      top, route          -32.8    -544.0    +10.9     0        0         81.0%  89,078     signoff_first_pass.rst
25   cfd94e1      top, sign-off       -32.8    -506.7    +5.3      0        0         81.0%  89,078     signoff_first_pass.rst
26   7e23477      quadrant, GRT       -72.8    n/a       +7.6      0        not run   57.0%  n/a        closure_pass.rst
27   100bb87      quadrant, GRT       -30.5    -254.1    -10.9     0        not run   n/a    n/a        closure_pass.rst
27   221e025      quadrant, route     -54.0    -939      -4.3      0        2         n/a    n/a        closure_pass.rst
28   b68ffa5      top, GRT trial      -1.2     n/a       +10.8     0        not run   n/a    n/a        closure_pass.rst
29   69cc44b      quadrant, CTS       -2.3     -12.9     +8.0      n/a      n/a       60.0%  10,294     closure_pass.rst
29   69cc44b      quadrant, GRT       -5.6     -25.6     -40.0     0        not run   60.0%  n/a        closure_pass.rst
29   e8b61d3      quadrant, final     -0.7     -0.7      +6.1      0        0         61.0%  10,343     closure_pass.rst
30   69cc44b      top, GRT trial      -0.1     -0.2      -2.5      0        not run   79.0%  n/a        closure_pass.rst
31   174eb66      quadrant, place     +11.5    0.0       -22.9     n/a      n/a       57.0%  9,695      closure_pass.rst
31   174eb66      quadrant, CTS       +0.3     0.0       +8.1      n/a      n/a       60.0%  10,289     closure_pass.rst
31   174eb66      quadrant, GRT       -16.9    -71.6     -37.0     0        not run   60.0%  10,303     closure_pass.rst
31   174eb66      quadrant, final     -19.5    -151.0    +6.4      0        0         60.0%  n/a        closure_pass.rst
32   174eb66      top, GRT            -9.0     -9.0      -4.2      0        not run   79.0%  75,755     closure_pass.rst
32   174eb66      top, route          -17.5    -23.9     -1.8      0        0         79.0%  n/a        closure_pass.rst
34   74a530c (1)  quadrant, final     -99.8    n/a       n/a       0        0         n/a    n/a        closure_pass.rst
35   74a530c (1)  quadrant, final     -11.0    -41.6     +6.2      0        0         n/a    n/a        closure_pass.rst
36   74a530c (1)  quadrant, final     -0.3     -0.5      +6.3      0        0         n/a    n/a        closure_pass.rst
37   74a530c      quadrant, final     +0.4     0.0       +6.2      0        0         n/a    n/a        closure_pass.rst
37   1b011c4      quadrant, sign-off  +0.5     0.0       +6.2      0        0         60.6%  n/a        closure_pass.rst
39   74a530c      top, CTS            +0.1     0.0       +15.0     n/a      n/a       79.0%  75,767     closure_pass.rst
39   74a530c      top, GRT            -24.7    -30.4     -4.0      0        not run   79.0%  75,773     closure_pass.rst
39   74a530c      top, route          -21.5    -34.1     +2.4      0        1         79.0%  n/a        closure_pass.rst
39   74a530c      top, final          -7.5     -7.5      +14.4     0        237       79.0%  n/a        closure_pass.rst
40   994f761 (1)  top, CTS            +0.1     0.0       +15.0     n/a      n/a       79.0%  75,767     closure_pass.rst
40   994f761 (1)  top, GRT            -15.0    -16.8     -5.1      0        not run   79.0%  n/a        closure_pass.rst
40   994f761 (1)  top, route          -28.0    -28.0     -8.8      0        0         79.0%  75,774     closure_pass.rst
40   994f761 (1)  top, final          -0.3     -0.3      +4.0      0        0         79.0%  75,784     closure_pass.rst
41   970dd67 (1)  top, final          +5.6     0.0       +3.8      0        0         79.0%  75,785     closure_pass.rst
42   44991f0      quadrant, final     +0.4     0.0       +6.2      0        0         60.6%  10,341     closure_pass.rst
42   44991f0      top, final          +5.6     0.0       +3.8      0        0         79.0%  75,785     closure_pass.rst
43   8d98938      quadrant, final     +0.4     0.0       +6.2      0        0         60.6%  10,341     closure_pass.rst
43   8d98938      top, GRT            -15.0    -16.8     -5.1      0        not run   79.0%  75,774     closure_pass.rst
43   8d98938      top, final          +4.5     0.0       +3.5      0        0         79.0%  75,785     closure_pass.rst
44   cef2637 (3)  quadrant, final     +6.5     0.0       +6.2      0        0         60.6%  10,341     closure_pass.rst
44   6d07841      top, final          +4.8     0.0       +3.4      0        0         79.0%  75,820     closure_pass.rst
67   d60990c      quadrant, final     +0.4     0.0       +6.2      0        0         60.6%  10,341     mends_1_0_1.rst
67   326911d      quadrant, sign-off  +6.5     0.0       +6.2      0        0         60.6%  n/a        mends_1_0_1.rst
68   4c13796      top, CTS            +0.4     0.0       +15.0     n/a      n/a       79.0%  75,792     mends_1_0_1.rst
68   4c13796      top, GRT            -13.4    -17.0     -4.3      0        not run   79.0%  75,798     mends_1_0_1.rst
68   4c13796      top, route          -10.1    -15.6     -3.2      0        2         79.0%  75,798     mends_1_0_1.rst
68   350ee4f      top, final          +9.0     0.0       +3.3      0        0         79.0%  75,829     mends_1_0_1.rst
67   7740ae4      quadrant, sign-off  +6.5     0.0       +6.2      0        0         60.6%  n/a        mends_1_0_1.rst
69   b260750      top, final          +9.0     0.0       +3.3      0        0         79.0%  75,829     mends_1_0_1.rst
69   bdfd675      top, sign-off       +9.0     0.0       +3.3      0        0         79.0%  n/a        mends_1_0_1.rst
===  ===========  ==================  =======  ========  ========  =======  ========  =====  =========  =====================

(3) Run 44's quadrant is the layout of run 43, whose flow inputs the commit
leaves unchanged, signed off with the budget set of constraints/signoff/
(figures of the sign-off command). Run 44's top is run 43's first ECO round, finished,
then the budget hold round of flow/budget_round.mk at ten threads (flow
report figures).

Runs 26 to 37 are those of runs/records/closure_pass.rst, with the thread
count that each was run at: run 26 at eight threads, run 27 at eight and
twelve, run 28 at ten, runs 29, 31 and 32 at ten, run 30 at five, runs 33
and 34 at five, runs 35 to 37 at ten, run 39 at fourteen, runs 40 and 41 at ten, and runs 42 to 44 at ten. Run 37's
sign-off row is the sign-off command's (runs/ilv_quadrant_signoff.txt); run
39's route row is its routed database before the ECO round, which a sign-off
run read at the same figures (runs/jerboa_ilv_signoff.txt). Run 29's final row is its ECO
round's database finished again by hand with the SDC of commit e8b61d3 (a
reset budget of 560 ps in place of 620), which a sign-off run of the layout
and timing groups then read at -0.76 ps on one endpoint; it is a probe, not
a build of that commit. (1) Runs 34 to 36 ran earlier states of the ECO
script of commit 74a530c, described in the record; run 37 is that commit's.
Run 40 ran in a scratch tree from the state that commit 994f761 landed, on
the quadrant of run 37, with the ECO round started again once its routed
database was written, so that the round read the ECO margins of that
commit; its stages are those of that commit (whose grid script differs from the
one run by a comment only).
Run 41 is run 40's ECO round again, on its routed database, with the setup
margin of 25 ps that commit 970dd67 then took. Run 42 is ``make -j2 all`` at
ten threads from an empty build folder at commit 44991f0 (the top's
synthesis read the RTL of commit efdf8c8, whose change lies inside
assertions, and both synthesized netlists equal those of the earlier
builds): it rebuilt the quadrant of run 37 and the top of runs 40 and 41
with the same figures at every stage, run times aside.
Run 43 is ``make -j2 all`` at ten threads from an empty build folder on a
new machine, started at commit e72cbdf; commit 8d98938, the top's grid
script with three more VSS straps over each quadrant, landed before the top's
grid stage ran, and no quadrant stage reads that script. Its quadrant repeated
run 42 at every stage, and so did the top up to the routed database, whose
ECO round came out 1.1 ps under run 42's in setup.
Runs 33 to 37 redo only the ECO round of run 31, whose earlier stages they
share. A stage's area is the design area that OpenROAD reports, n/a where
the row's report gives none.

Run 17 is the first full sign-off run of the quadrant (its figures are the
sign-off command's: the worst setup and hold over both modes and all
corners, TNS of the setup item alone), on the layout of run 16 after the ECO
round. Runs 18 and 19 are global-route trials of the top with two rip-up
rounds, on a clock-tree database from the views of run 17: run 18 with the
spine of 48.1 um, run 19 with 60.2 um in a scratch build; their area is that
of the clock-tree database. Run 20 is a trial second pass of the quadrant
from the floorplan at commit cb2a825, with its own sign-off run; its flow was
taken into main after the runs of the first pass. Run 25 is the top's first full sign-off run, on
the routed database of run 24 before the ECO round (its figures are the
sign-off command's), and the flat timing of runs/own_checks.txt reads the
netlists and parasitics of runs 17 and 25.

Runs 11 and 12 are trials with the replay column and the middle channel,
three router iterations each, at 53% and 48%, from modified floorplan scripts
in scratch trees; the floorplan of run 12 was committed at 54f8798 with the
core width rounded up to whole sites. From run 14 on, hold is at FF, and runs
16 and later are timed with parasitics extracted from the routed layout. Run 4
placed the top around a stand-in abstract of the quadrant. Run 8 is
three router iterations only; the full global route did not converge within
an hour. Run 10 is a trial with a channel through the SRAM array, three router
iterations, from a modified floorplan script that is not committed. Run 9 is
a trial in a scratch build on views of the quadrant's
clock-tree database, so its figures are estimates; its hold is at SS (FF
+10.9 ps) and its flat skew is 147 ps at SS and 200 ps at FF. The top's
utilization counts the four quadrant blocks as macros over the die.
Area is the design area that OpenROAD reports after the stage, macros
included for the quadrant's cell rows only.

(10) Runs 67 and 68 are release 1.0.1, release 1.0 with the mends of the
step flag and the register port (runs/records/mends_1_0_1.rst), built at ten
threads in one build folder that started empty: run 67 is ``make quadrant``
at d60990c, whose quadrant inputs equal the release's, and its sign-off run;
run 68 is the top, built by ``make -j2 signoff`` at 4c13796 and finished by
``make`` at 350ee4f, whose last stage moves one cell to clear the two markers
of the route row (flow report figures). Run 69 is the top built again by
``make THREADS=10`` at b260750 from its budget round, after the quadrant's
sign-off SDC moved ``reset_n``'s setup budget from 556 to 540 ps; its flow
reports equal run 68's but for their times. The sign-off rows at 7740ae4 and
bdfd675 are the release runs (``signoff run --release``) of both levels.

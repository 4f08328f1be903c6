=================
Berberis-SGU runs
=================

1. Run table
============

Every run that decided something is listed, failed ones too. Times are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty. Placement figures use placement parasitics and ideal clocks, so
hold is not judged before the clock tree. Overflow is the router's estimate
after detailed placement. Area is the standard-cell area of the netlist or
the placed core.

The table gives each run with the stage it reached.

=====  ===========  =============  =========  ========  ======  ==========  ===  ==================================
Run    Level        Stage          WNS (ps)   TNS (ps)  Hold    Overflow    DRC  Area
=====  ===========  =============  =========  ========  ======  ==========  ===  ==================================
01     sgu_slice    synthesis      0          0         n/a     n/a         n/a  14,024 cells, 3,747 um2
01     sgu_top      synthesis      -5.9       -5.9      n/a     n/a         n/a  16,455 cells, 4,258 um2
02     sgu_slice    placement      +34.2      0         n/a     0           n/a  core 74.3 x 110.2 um, 55%
02     sgu_top      placement      +54.2      0         n/a     0           n/a  die 333.9 x 175.0 um
03     sgu_top      placement      -137       n/a       n/a     24-27%      n/a  heads fenced above their slices
04     sgu_top      placement      n/a        n/a       n/a     82,000 tr.  n/a  no buffer rows under the slices
05     sgu_slice    placement      +54.3      0         n/a     0           n/a  core 74.3 x 110.2 um, 55%
05     sgu_top      placement      +61.5      0         n/a     0           n/a  die 333.9 x 175.0 um, 67%
06     sgu_top      synthesis      -131       -1,061    n/a     n/a         n/a  kit-cell reset bypass, not kept
07     sgu_slice    sign-off       +21.4      0         +7.3    0           0    57%; structure fails
07     sgu_top      sign-off       +57.6      0         +5.9    0           0    IR 4.27%, reset crossing fail
08     sgu_top      final report   +29.6      0         -45.4   0           n/a  port buffer removed, hold miss
08     sgu_top      sign-off       +57.7      0         +4.3    0           0    port buffers, crossing entry fail
08     sgu_top      sign-off       +38.1      0         +4.6    0           0    scan-enable slew fails
09     sgu_slice    sign-off       +26.4      0         +7.0    0           0    SIGNOFF PASS, 57.1%, 8,185 um2
09     sgu_top      sign-off       +45.6      0         +4.6    0           0    SIGNOFF PASS, 69.2%, 58,425 um2
10     both         make signoff   +26.4      0         +4.6    0           0    clean checkout, both PASS
11     both         view accuracy  n/a        n/a       n/a     n/a         n/a  100 rows within limits, 4 listed
12     sgu_slice    sign-off       +26.2      0         +5.1    0           0    SIGNOFF PASS, 57.1%, 8,185 um2
12     sgu_top      sign-off       +43.3      0         +5.0    0           0    SIGNOFF PASS, trunk and ECO stage
13     both         release        +26.2      0         +5.0    0           0    clean checkout, both PASS, 1.0
14     sgu_top      repair causes  n/a        n/a       n/a     n/a         n/a  15,339 added cells by class
15     sgu_slice    sign-off       +35.6      0         +7.6    0           0    SIGNOFF PASS, 56.9%, 2,996 um2
15     sgu_top      sign-off       +51.7      0         +8.2    0           0    SIGNOFF PASS, 22,135 cells
16     both         release        +35.6      0         +7.6    0           0    clean checkout, both PASS, 1.1
17     both         classes, 833   -43.5      -2,152    n/a     n/a         n/a  release 1.1 timed at 833 ps
18     both         sign-off       +19.4      0         +5.8    0           0    flow at 833 ps, 4 runs PASS
19     both         release        +19.4      0         +5.8    0           0    clean checkout, 4 runs PASS, 1.2
20     both         coupled read   -27.7      -72.1     -19.9   n/a         n/a  release 1.2 by class, both grades
21-31  both         trial builds   +3.9       0         -13.3   0           0    coupled 909 ps slice; top -65.3
29     sgu_slice    sign-off       +97.6      0         +8.1    0           0    all pass but rebuilt, record
29     sgu_top      sign-off       n/a        n/a       n/a     0           0    26 checks pass, run unfinished
32-33  both         coupled read   +3.9       n/a       -13.3   n/a         n/a  top hold classes; top hold -9.8
34     both         sign-off       +97.6      0         +8.1    0           0    all pass; outline a track narrow
35     both         coupled read   -10.7      n/a       -24.9   n/a         n/a  outline held; slice hold worse
37     both         coupled read   -25.4      n/a       -12.8   n/a         n/a  slice hold class; 833: -121.1
38     both         coupled read   -28.9      n/a       -13.6   n/a         n/a  ECO setup rules; 833: -111.0
38     sgu_slice    sign-off       +107.7     0         +8.5    0           0    all pass but record, not a release
38     sgu_top      sign-off       +99.4      0         +10.9   0           0    all pass but record and levels
39     both         coupled read   -27.4      n/a       -12.8   n/a         n/a  slice class sizing; not kept
40-43  both         coupled read   -32.5      n/a       -10.5   n/a         n/a  setup classes, one path an end
44     both         coupled read   -19.2      n/a       -14.1   0           n/a  setup classes; 833: -100.7
44     sgu_slice    sign-off       +96.1      0         +8.2    0           0    4 runs PASS, --record
44     sgu_top      sign-off       +101.4     0         +6.3    0           0    4 runs PASS, --record
45-46  both         coupled read   -17.7      n/a       -12.5   n/a         n/a  margin, span; top worse, not kept
47     both         release        +23.5      0         +8.2    0           0    4 runs PASS, 1.3; eco-clean fails
48     sgu_slice    sign-off part  n/a        n/a       n/a     n/a         n/a  one spare group; 5 checks PASS
49     both         own checks     n/a        n/a       +7.2    0           0    spares; 4 own checks fail
50     sgu_top      metal trial    -72.0      n/a       +7.5    n/a         0    ERROR_ROW on spares; short, slow
51     sgu_slice    sign-off       +104.6     0         +7.5    0           0    4 runs PASS, --record, spares
51     sgu_top      sign-off       +107.0     0         +12.0   0           0    4 runs PASS, --record, spares
52     sgu_top      metal trial    +17.3      n/a       +7.5    n/a         0    ERROR_ROW on spares; all pass
53     both         release        +37.2      0         +7.5    0           0    4 runs PASS, 1.4; exit status 0
54     sgu_slice    sign-off       +104.6     0         +7.5    0           0    4 runs PASS, --record, APB reset
54     sgu_top      sign-off       +105.0     0         +9.3    0           0    4 runs PASS, --record, unit ref.
55     sgu_top      metal trial    n/a        n/a       n/a     n/a         n/a  ERROR_ROW patch does not fit
56     both         release        +29.0      0         +7.5    0           0    4 runs PASS, 1.5; exit status 0
=====  ===========  =============  =========  ========  ======  ==========  ===  ==================================

Runs 03 and 04 are trials that were not kept. Their records give the
reason. Run 05 is the first build of both levels from a clean checkout by
make. From run 07 on, both levels are routed, the figures are the
sign-off's at the slow corner for setup and the fast corner for hold, and
overflow is that of global routing. Run 09 is the first in which both
levels pass, and run 10 repeats it from a clean checkout with make signoff.
Its row gives the worse level's figure, the slice's setup and the top's hold.
Run 11 compares the Liberty views with flat timing on the build of run 12,
which drew the clock trunk and added the ECO stage. Run 13 is release 1.0,
built from a clean checkout with make signoff and judged with the release
bars; its row gives the slice's setup and the top's hold. Run 14 classified
release 1.0's repair cells by the nets that they serve, run 15 removed their
causes and moved the memory ports' hold padding into the slice alone, and
run 16 is release 1.1, built and judged as run 13 was; its row gives the
slice's setup and hold. Run 17 timed release 1.1's layout at 833 ps by path
class; its row gives the slice's worst class. Run 18 built the layout with
the flow at 833 ps and signed it off at 909 and 833 ps at both levels, and
run 19 is release 1.2, built and judged as run 16 was at both grades; their
rows give the slice's setup at 833 ps and its hold. Run 20 read release
1.2 with the router's coupled estimate by class, and runs 21 to 31 are the
crosstalk trials; their row gives the slice's coupled setup and hold at
909 ps (run 29), and run 29's rows its sign-off at 909 ps. Runs 32 to 39
pad named hold classes and hold release 1.0's outline (run 32's record);
their coupled rows give the slice's coupled setup and hold at 909 ps with
the slice's at 833 ps in the last column, run 34's row the slice's
sign-off at 909 ps, and run 38's rows its sign-off at 909 ps. The number
36 is not used. Runs 40 to 46 name the slice's setup classes beyond the
rule's limit (run 40's record); their coupled rows give the best slice
setup and hold at 909 ps of each group, with the slice's at 833 ps in the
last column for run 44, and run 44's sign-off rows the setup at 909 ps of
each level. Run 47 is release 1.3, built and judged as run 19 was; its
row gives the slice's setup at 833 ps and its hold. Run 48 planted one
spare group in release 1.3's slice; its row gives the sign-off checks that
it ran. Run 49 is the first build with spares, whose row gives the slice's
hold as routed, and run 51 the build of release 1.4, whose rows give the
setup at 909 ps of each level. Runs 50 and 52 try the next release's
metal change on copies of runs 49 and 51; their rows give the flat setup
at 833 ps and the flat hold. Run 53 is release 1.4, built and judged as
run 47 was; its row gives the slice's setup at 833 ps and its hold. Run 54
is the build of release 1.5, whose rows give the setup at 909 ps of each
level, and run 55 tried the metal change again on its layout.Run 56 is
release 1.5, built and judged as run 53 was; its row gives the top's setup
at 833 ps and the slice's hold.

2. Releases
===========

Each release is named by its commit. The release commit holds the layout,
the committed views and the recorded sign-off figures, and a later commit
records the release run and brings the documents to it. The repository
holds no tags. The table gives the releases.

=======  ===============  ===============  ===  ==================================================
Release  Release commit   Record commit    Run  What changed
=======  ===============  ===============  ===  ==================================================
1.0      ``351bd42``      ``d948d13``      13   first signed-off release of both levels
1.1      ``b395bf5``      ``e65202a``      16   top area, one hold budget at the memory ports,
                                                pins held from release 1.0
1.2      ``98c94a1``      ``4dc543a``      19   one layout built at 833 ps, signed off at
                                                909 ps and at 833 ps (1.2 GHz) at both levels
1.3      ``e2a53b7``      ``4bc5169``      47   crosstalk cures of runs 20 to 44: rules,
                                                named classes, crossing region, trunk rule
1.4      ``bcce864``      ``2ccde39``      53   spare cells, metal revision, class stage and
                                                repair-only ECO; make signoff exits 0
1.5      ``af2760e``      see note         56   core reset into the APB side through a pclk
                                                synchronizer, one-hot APB state, new top layout
                                                whose ECO times ports against the unit's mean
=======  ===============  ===============  ===  ==================================================

Release 1.5's record commit is the commit that adds its row to this table,
since a commit cannot name itself.

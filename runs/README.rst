.. ============================================================================
.. README.rst: table of flow runs
.. ============================================================================

==============
Izumo-HMB Runs
==============

Each row is one run of the flow on committed files, named by the record that
describes it. Timing is at the slow corner (1.08 V, 125 C) in ``func`` mode
with scan, clock gates, 5% OCV and the specification's uncertainty, with
ideal clocks before the clock tree. Hold is at the fast corner. Overflow is
the global router's, DRC the detailed router's count. A dash means that the
run did not reach the stage that gives the figure.

The following table lists the runs.

=========  ========  ==========  ==========  ==========  =========  ========  =====  ============
Run        Level     Stage       WNS (ns)    TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)
=========  ========  ==========  ==========  ==========  =========  ========  =====  ============
place01    hmb_part  3_place     -0.924      -14.38      -0.698     --        --     851,436
place01    hmb_top   3_place     -8.616      -286.0      +0.149     --        --     774,604
place02    hmb_part  3_place     -0.915      -80.14      -0.695     --        --     969,307
place02    hmb_top   3_place     -2.253      -193.7      +0.143     --        --     776,988
place03    hmb_part  3_place     -0.529      -12.16      -0.698     --        --     968,245
place03    hmb_top   3_place     -1.451      -20.78      +0.143     --        --     821,491
place04    hmb_part  3_place     -0.169      -0.26       -0.690     --        --     973,800
place04    hmb_top   3_place     -0.580      -2.79       +0.102     --        --     821,900
flat01     flat      3_place     -1.451      -68.31      -0.290     --        --     --
route01    hmb_part  5_1_grt     +0.003      0.00        --         10,334    --     968,245
route02    hmb_part  6_final     -1.184      -215.7      -0.059     0         0      1,130,152
route02    hmb_top   5_1_grt     +0.005      --          --         24,694    --     --
route03    hmb_top   5_2_route   -0.033      0.00        -0.133     0         740    --
route04    hmb_part  6_final     -1.533      -152.8      -0.107     0         0      1,118,079
route04    hmb_top   5_2_route   -0.034      -0.13       -0.004     0         14     --
route05    hmb_part  6_final     -1.879      -223.2      -0.085     0         0      1,120,922
route05    hmb_top   6_final     -1.589      -52.70      -0.075     0         0      917,754
route06    hmb_part  6_final     +0.001      0           -0.063     0         0      1,163,640
route07    hmb_part  6_final     +0.001      0           -0.063     0         0      1,163,640
route07    hmb_top   6_final     -0.005      -0.005      -0.116     0         0      --
route08    hmb_part  6_final     +0.001      0           -0.063     0         0      1,163,640
route08    hmb_top   6_final     -0.093      -0.093      -0.192     0         0      979,232
route09    hmb_top   6_final     +0.132      0           -0.129     0         0      980,703
flat02     flat      6_final     -0.047      -0.047      -0.180     --        --     --
route10    hmb_part  6_final     +0.000      0           -0.052     0         0      --
route10    hmb_top   5_1_grt     -0.367      -17.02      +0.097     0         --     --
route11    hmb_top   6_final     -0.049      -0.049      +0.054     0         0      970,201
route11    hmb_top   eco1        +0.035      0           +0.072     0         0      --
route11    hmb_part  eco1        -0.064      -0.149      +0.004     0         0      --
route11    hmb_part  eco2        +0.000      0           +0.078     0         0      --
route11    flat      6_final     -0.854      -6.870      -0.020     --        --     --
power04    hmb_part  3_place     -0.167      -0.17       --         --        --     --
route12    hmb_part  5_1_grt     -0.146      -0.6        +0.090     0         --     --
route12    hmb_part  6_final     +0.100      0           -0.065     0         0      --
route12    hmb_part  eco1        -0.223      -0.826      +0.052     0         0      --
route12    hmb_top   5_1_grt     +0.001      0           +0.100     0         --     --
route12    hmb_top   6_final     -0.394      -0.624      -0.012     0         0      --
route12    flat      6_final     -0.394      -0.624      -0.022     --        --     --
route12    hmb_part  eco2        +0.032      0           +0.063     0         0      --
route13    hmb_top   5_1_grt     -0.026      -0.1        +0.091     0         --     --
route13    hmb_top   6_final     +0.252      0           +0.027     0         0      --
route13    hmb_top   eco1        +0.252      0           +0.071     0         0      --
route13    flat      6_final     +0.032      0           +0.071     --        --     --
route14    hmb_top   5_1_grt     -0.089      -0.3        +0.096     0         --     --
route14    hmb_top   6_final     -0.034      -0.034      -0.011     0         0      --
route14    hmb_top   eco1        +0.137      0           +0.060     0         0      --
route14    flat      6_final     +0.032      0           +0.060     --        --     --
route15    hmb_top   5_1_grt     -0.64       -28.39      --         0         --     --
route15    hmb_top   5_2_route   --          --          --         0         0      --
route15    hmb_part  5_1_grt     --          --          --         GRT-0116  --     --
route15    hmb_part  5_1_grt     -0.00       -0.00       --         0         --     --
route15    hmb_part  5_2_route   --          --          --         0         0      --
route15    hmb_part  6_final     +0.000      0           -0.028     0         0      --
route15    hmb_part  eco1        -0.038      -0.038      -0.007     0         0      --
route15    hmb_part  eco2        +0.005      0           -0.040     0         0      --
route15    hmb_part  eco3        +0.073      0           +0.028     0         0      --
route15    hmb_top   6_final     +0.107      0           -0.001     0         0      --
route15    hmb_top   eco1        +0.174      0           +0.077     0         0      --
route15    flat      6_final     +0.174      0           +0.077     --        --     --
route16    hmb_part  5_2_route   --          --          --         0         0      --
route16    hmb_top   5_2_route   --          --          --         0         0      --
route16    hmb_part  6_final     +0.203      0           -0.016     0         0      --
route16    hmb_part  eco1        -0.263      -0.477      -0.022     0         0      --
route16    hmb_part  eco2        -0.022      -0.022      +0.011     0         0      --
route16    hmb_part  eco3        -0.231      -2.183      +0.057     0         0      --
route17    hmb_part  eco1        -0.272      -0.485      -0.018     0         0      --
route17    hmb_part  eco2        -0.009      -0.011      +0.010     0         0      --
route17    hmb_part  eco3        +0.029      0           +0.019     0         0      --
route17    hmb_top   6_final     +0.079      0           +0.007     0         0      --
route17    hmb_top   eco1 split  -0.827      -2.046      -0.460     0         0      --
route17    hmb_top   eco2 split  -0.542      -1.316      -0.204     0         0      --
route17    hmb_top   eco3 split  -0.699      -1.687      -0.257     0         0      --
route17    hmb_top   eco1        +0.213      0           +0.077     0         0      --
=========  ========  ==========  ==========  ==========  =========  ========  =====  ============

Area is the placed standard-cell area of the level itself, without SRAMs or
partitions. Rows at 5_1_grt give the flow's own slack after repair, with
placement parasitics, and the overflow where global routing stopped; route03
gives them too, with the detailed router's count when the pass ended, and so
does route04's top. The
row at 6_final gives sign-off's figures on the extracted layout.

``signoff.csv`` is written by ``signoff run --record`` and holds the main
figures that the sign-off check ``record`` compares a later run with. Its
partition's rows come from run route13 (ECO round 2 of route12's partition),
the top's from run route14 (its ECO round 1).

Rows named ``eco1`` and ``eco2`` are ECO rounds on the routed layout, with
sign-off's figures for the round (``scripts/eco_rounds.sh``). Run route11's
top row at 6_final is route10's top as it was built. Runs power04 (RTL
changes for power, synthesized and placed), views03 (partition views with
the derates), mutants02 and mutants03 (bench checks for surviving mutants) and
analyses01 (hand-off analyses of route10's layouts) change no layout.
Run route12's rows at 6_final and eco1 are sign-off's timing checks
(``--only``), not whole runs; its flat row reads the partition's and the
top's layouts before their ECO rounds. Run route13 rebuilt the top from its
clock tree and ran sign-off whole on both levels: the partition's row is
route12's ECO round 2, and route13's flat row reads it with the top's ECO
round 1. Run route14 rebuilt the top from global routing with a buffer at
every partition output and ran sign-off whole on its ECO round 1; its flat
row reads that top with the partition's ECO round 2 of route12.

Run clean01 ran ``make signoff`` from a clean checkout. It rebuilt the
layouts of route12's partition ECO round 2 and route14's top ECO round 1
bit for bit, with the same judged figures, and its partition whole run ended
SIGNOFF PASS, but the machine was replaced before the top's whole run ended
and its build folder was lost, so it adds no row. Run latency01 traced the
top's clock tree of route14 and changes no layout. Run route15 rebuilt both levels on
the RTL repaired after release 1.1. Its partition's first global route
ended with congestion after hold repair (GRT-0116) and passed at its third
start. The partition's ECO round 2 missed removal in shift mode (the hold
column gives the worst of hold and removal), and round 3 passed; the top's
row eco1 is the third pass of its first round, after the port-skew repairs
of the ECO step. Both whole runs ended SIGNOFF PASS. Run analyses04 gives
the hand-off analyses of route15's layouts and changes no layout. Run clean03
is ``make signoff`` from a clean clone of release 1.2's sources, under way,
and adds rows when its stages end. Run route16 rebuilds both levels with the
top's grid within the kit's slit and wide-line rules and the partition's
antenna diodes; its rows at 6_final and ecoN give sign-off's timing checks
(``signoff run --only``), and the partition's three rounds did not meet
setup. The top's final stage ran only on the partition's flow layout. Run
route17 is ``make signoff`` on route16's routed stages: the partition's
rounds meet timing at eco3 and its whole run ends SIGNOFF PASS. The top's
rows marked ``split`` are its first three rounds, in which the ECO step
put a clock buffer ahead of ``u_part0`` in each round; with that mended
(commit 256fec0), its round eco1 meets timing and its whole run ends
SIGNOFF PASS.

====
Runs
====

The table lists the runs that decided something. Each has a record beside this file. Setup figures are at the slow
corner with 5% derate and 28 ps uncertainty: with placement parasitics and ideal clocks up to run 06, and from run
07 on as the sign-off command reads them (extracted parasitics, built tree, worst of both modes; hold at the worst
corner, in ps). Hold, overflow and DRC are blank where the run did not reach routing. Area is the cell area for
the first runs and the die area once the outline was derived. Run 13's top row is the flow's own timing at global route, over
both corners in one session, since its detailed routing did not finish in the run. Run 14's first top row is the
tree's estimate read one corner at a time (pin registers beside their pins); its second is the whole sign-off run. Run 17's first top row is the
routed ECO's own figures (its sign-off run failed only on a stale pending row). Run 16's first
top row is the flow's own two-corner timing at global route; the partitions' row gives the kernel's figures
(the lane's are run 13's, +58.3 ps and +9.3 ps). Run 19's partitions' row is the base kernel's figures in that
run's one ``make signoff``, which signed off all four partitions; its top rows are the same run's whole top runs. Run 20's row is the base top's
figures in the release run, which repeated run 19's at every level of both revisions. Run
21's row is the flow's own two-corner timing after the tree's repair, in an experiment outside the flow. Run 22's
kernel row is the sign-off command's figures on the base kernel (every item passed but the comparison with the
recorded figures); its top row is the routed ECO's own figures after its setup swaps, where the stage failed on
its delay-cell route; its narrowed row is the detailed route stopped with 3 violations. The change was taken out
of the flow after it. Run 23's rows are that run's whole sign-off runs: the kernel's figures are run 22's, and
both tops met timing and routed clean but failed the sign-off command on slew (both) and clock slew (narrowed). Run
24's rows are the tops' whole sign-off runs on the new top flow: the base top stood open on the two tool rows
alone; the narrowed top failed on slew (two pins) and clock slew (one pclk leaf). Run 25's rows are the tops'
whole sign-off runs in one ``make signoff`` from an empty build folder, which signed off all four partitions: the
base top failed on its ``vis_`` pin registers (setup, hold and port skew), the narrowed top stood open on the two
tool rows. Run 26's rows are the tops' whole sign-off runs in one ``make signoff`` from an empty build
folder, which signed off all four partitions again: the base top stood open on the ir and lvs rows, the narrowed
top failed one slew pin. Run 27's rows are the tops' whole sign-off runs after the ECO stage's slew step, on run
26's build. Run 28's rows are the tops' whole sign-off runs in one ``make signoff`` on a clean
clone with run 27's build folder, in which the tops were built again from the floorplan with the pins kept off
the rails' via stacks and the partitions were up to date.

===  =============================  =============  =========  ========  ====  =========  ===  ===========
Run  Level and change               Stage reached  WNS        TNS       Hold  Overflow   DRC  Area (um2)
===  =============================  =============  =========  ========  ====  =========  ===  ===========
01   kernel, multiplier pipelining  estimate       +0.16 ps   0                               cells 4,851
02   lane, first outline            placement      +112.0 ps  0                               cells 2,855
02   kernel, first outline          placement      +75.6 ps   0                               cells 5,323
03   lane, 133.9 um rows            placement      +102.2 ps  0                               die 21,839
03   lane, rows cut at the halo     placement      +120.8 ps  0                               die 21,839
03   kernel, 89 um column           placement      +90.6 ps   0                               die 11,918
04   top, workload rate window      RTL testbench
05   top, tile_tready to the slice  placement      -155.5 ps  -11.8 ns
05   top, clock-gated slice         placement      +31.6 ps   0               4,614 GRT       die 126,719
05   top, on the final views        placement      -30.1 ps   -58.5 ps        4,323 GRT       die 126,719
06   every level, mutant survivors  RTL testbench
07   lane, first full pass          GDS, sign-off  +49.2 ps   0         +2.6  0 GRT      0    die 21,840
08   lane                           GDS, sign-off  +58.3 ps   0         +9.3  0 GRT      0    die 21,840
08   kernel, density 0.62           GDS, sign-off  +43.9 ps   0         +4.6  0 GRT      0    die 11,918
09   top, first full pass           GDS, sign-off  -305.7 ps  -29.2 ns  -45   559 GRT    0    die 126,719
10   own checks, every level        final data
11   top, junction and FIFO grid    GDS, sign-off  -155.7 ps  -21.9 ns  -53   3 GRT      1    die 126,719
12   kernel, free branch trimmed    GDS, sign-off  +37.7 ps   0         -0.7  0 GRT      0    die 11,918
12   top, planned skew (3rd pass)   GDS, sign-off  -73.2 ps   -3.8 ns   -101  3 GRT      0    die 126,719
12   top, repair at global route    GDS, sign-off  -63.6 ps   -0.35 ns  -70   3 GRT      6    die 126,719
13   lane, clean rebuild            GDS, sign-off  +58.3 ps   0         +9.3  0 GRT      0    die 21,840
13   kernel, hold ECO               GDS, sign-off  +37.7 ps   0         +0.9  0 GRT      0    die 11,918
13   top, slice and tree            global route   -27.3 ps             -15   223 GRT         die 126,719
14   top, trunk and channels        tree           -69.0 ps             -38                   die 126,719
14   top, pins off the straps       GDS, sign-off  -9.8 ps    -9.8 ps   -41   2 GRT      1    die 126,719
14   kernel, narrowed               GDS, sign-off  +32.1 ps   0         +1.8  0 GRT      0    die 11,413
14   lane, narrowed                 detailed rte                              72 GRT     14   die 20,915
15   top, one path a pin bit        tree           +13.6 ps                                      die 126,719
15   lane, narrowed bank row        GDS, sign-off  +15.7 ps   0         +8.6  61 GRT     0    die 20,915
16   top, vis\_ wires M4 and up     global route   -8.3 ps              +10   0 GRT           die 126,719
16   top, swaps and clock ECO       GDS, sign-off  +1.3 ps    0         -2.7  0 GRT      1    die 126,719
16   lane, kernel, swaps-only ECO   GDS, sign-off  +37.7 ps   0         +0.9  0 GRT      0    as run 13
16   top, narrowed                  GDS, sign-off  -1.4 ps    0         -2.4  1 GRT      0    die 121,601
17   lane, kernel, empty build      GDS, sign-off  +37.7 ps   0         +0.9  0 GRT      0    as run 13
17   top, V6 band (first pass)      GDS, sign-off  +5.0 ps    0         +1.9  0 GRT      2    die 126,719
17   top, V6 and M7 bands           GDS, sign-off  +5.2 ps    0         +4.0  0 GRT      0    die 126,719
17   top, narrowed, both bands      GDS, sign-off  -8.4 ps    -15.6 ps  -0.3  7 GRT      8    die 121,601
18   top, BUFx12f leaves, spots     GDS, sign-off  -7.6 ps    -7.6 ps   -4.3  0 GRT      0    die 126,719
18   top, narrowed, M5/M7 at 0.10   GDS, sign-off  -1.7 ps    -1.7 ps   -8.5  0 GRT      0    die 121,601
19   lane, kernel, make signoff     GDS, sign-off  +37.7 ps   0         +0.9  0 GRT      0    as run 13
19   top, ECO delay cells, swaps    GDS, sign-off  +6.4 ps    0         +2.0  0 GRT      0    die 126,719
19   top, narrowed, window resizes  GDS, sign-off  +5.1 ps    0         +2.2  0 GRT      0    die 121,601
20   every level, release 1.0       GDS, sign-off  +6.4 ps    0         +2.0  0 GRT      0    as run 19
21   kernel, ICGx4 gate, BUFx12f    tree           +50.6 ps             +15                   die 11,918
22   kernel, gate and tree in flow  GDS, sign-off  +33.5 ps   0         +7.8  0 GRT      0    die 11,918
22   top, on the new kernel views   routed ECO     +5.6 ps              -8.9  0 GRT      0    die 126,719
22   top, narrowed, same            detailed rte                              0 GRT      3    die 121,601
23   kernel, the same, in the run   GDS, sign-off  +33.5 ps   0         +7.8  0 GRT      0    die 11,918
23   top, detour, ECO route retry   GDS, sign-off  +5.9 ps    0         +0.7  0 GRT      0    die 126,719
23   top, narrowed, same            GDS, sign-off  +5.1 ps    0         +1.3  0 GRT      0    die 121,601
24   top, detour chain, pin drive   GDS, sign-off  +2.4 ps    0         +2.2  0 GRT      0    die 126,719
24   top, narrowed, ECO reroute     GDS, sign-off  +6.0 ps    0         +1.2  0 GRT      0    die 121,601
25   top, TABLES_HELD, scan_en      GDS, sign-off  -7.0 ps    -11.7 ps  -10   0 GRT      0    die 126,719
25   top, narrowed, same            GDS, sign-off  +6.0 ps    0         +3.3  0 GRT      0    die 121,601
26   top, ``vis_`` leaves branched  GDS, sign-off  +5.5 ps    0         +2.4  0 GRT      0    die 126,719
26   top, narrowed, same            GDS, sign-off  +5.7 ps    0         +2.8  0 GRT      0    die 121,601
27   top, routed slew step          GDS, sign-off  +5.4 ps    0         +2.4  0 GRT      0    die 126,719
27   top, narrowed, same            GDS, sign-off  +6.3 ps    0         +2.8  0 GRT      0    die 121,601
28   top, pins off rail stacks      GDS, sign-off  +5.1 ps    0         +0.8  0 GRT      0    die 126,719
28   top, narrowed, same            GDS, sign-off  +5.6 ps    0         +1.0  0 GRT      0    die 121,601
29   every level, refcount fault    RTL testbench
===  =============================  =============  =========  ========  ====  =========  ===  ===========

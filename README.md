# Muon-cluster jet-veto matcher

The jet-veto matcher flags displaced decays in a collider experiment's endcap muon trigger.
In every bunch crossing it compares each cluster of return-yoke chamber hits with the
calorimeter jets and tracks of the same crossing, and reports the clusters that fire enough
stations and have no jet or track nearby. It runs at 1.0 GHz with a new crossing every 25
cycles, is configured over APB at 100 MHz, and is built on ASAP7 as a hard macro of two
levels: sixteen copies of one hardened tile (`mjv_tile`, one 22.5-degree sector each) in a
4 x 4 array above a band of top-level logic (`mjv_top`).

![The routed top: 16 tiles above the band](doc/images/mjv_top_final.png)

The picture shows the routed top of run top-11 in runs/: the tiles in light blue, the band's
logic cells in blue, its flops in orange and the clock tree's buffers in red.

**Both levels give SIGNOFF PASS.** The tile passes (runs tile-6 and tile-6c: 26 and 27 checks,
the rest not applicable), and so does the top, routed with its clock tree and closed by an ECO
stage (run top-11: 29 checks passed; frozen, antenna, rebuilt, faults and record not
applicable). A rebuild of both levels from a clean checkout gave the same layout and passed
sign-off at both levels again, with the top's recorded figures matched (runs/top-route). One
of the project's own checks fails: flat timing through both levels misses setup by 34.9 ps
on one band-to-tile path that the top's own timing, which reads the tile's Liberty view,
passes. It stands in `signoff/pending`. Figures below name the run in runs/ that gave them.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| compute clock, slow corner (SS, 0.63 V, 100 C) | 1.0 GHz, WNS >= 0 | tile +12.3 ps and top +6.7 ps by sign-off; **-34.9 ps timed flat across both levels: missed**, on one band-to-tile path | tile-6, top-11, checks |
| hold at the fast corner | met | tile +6.5 ps and top +2.6 ps by sign-off; +6.4 ps flat, inside a tile | tile-6, top-11, checks |
| latency, first cycle to last word | at most 80 cycles | 71 (bench, workload) | bench |
| crossing interval | 25 cycles | 25 (bench, workload) | bench |
| clock insertion delay to every flop | at most 600 ps | 557.1 ps at the slow corner, at a tile's flop, flat | checks |
| clock skew over every flop | at most 100 ps | 72.1 ps at the slow corner and 74.3 ps at the fast, flat; band flops 485 to 543 ps against the tiles' 499 to 557 ps | checks |
| flops behind clock gates | at least 92% | 97.7% of 57,465 flops (tile 98.0%, band 92.3%) | checks |
| idle and partial-load power | at most 15% and 45% of full load | idle 8.24 mW (4.5%) and partial load 41.99 mW (22.9%) of 183.28 mW at full load, typical corner, over 1,000 cycles of each bench run | checks |
| SLVT share of cells | at most 25% | 0.3% of 406,620 cells | checks |
| tile utilization | 60% at start | 60.6% placed with taps, 67.6% routed; die 72.900 x 72.900 um | tile-2, tile-6 |
| channels between tiles | at most 12 um | 10.04 um between columns, 10.26 um between rows | top-4 |
| routing layers | tile M1-M5, top M1-M7, M8-M9 supply | by sign-off at both levels | tile-6, top-11 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.20% and top 1.02% by sign-off; both together VDD 1.19%, VSS 1.22% | tile-6, top-11, checks |
| global-route overflow | none | tile 0, top 0 | tile-3, top-10 |
| cells | about 415,000 placed | 406,620 placed, filler aside (16 x 23,886 in the tile, 24,444 in the band) | checks |

The figures marked "checks" come from the project's own scripts (`make checks`, run on the
final netlists and the sign-off runs of both levels), which cover what `signoff` does not
measure: flat timing through both levels at the slow and fast corners in both modes, clock
insertion and skew at every flop, standard-cell power at the typical corner over the bench's
idle, partial-load and workload runs, the static drop of both levels together, a four-state
reset simulation, a scan shift through all 17 chains of the top and the four of the tile, and
the clock-gating and SLVT shares. Each has a self-test in which it fails on a bad input
(`make checks-selftest`). The clock-path slew check does not apply: no SDC limits clock slew.

## Tools

The project needs the tools installed on its machines: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and `signoff`, the installed
sign-off command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Building and testing

The test command is

    make ci

which runs `signoff` on the function of both levels (lock, design description, the
testbench, coverage and mutants), the tile from synthesis through detailed placement with its
checks (unconstrained endpoints, constraints that match nothing, illegal placement,
unconnected supplies, the floorplan and scan check and its self-test), and `signoff --early`
on the placed tile and on the top's synthesized netlist, with tile views written from the
placed tile. `.ci/run` calls it. A clean clone with an empty `HOME` passed it in 20.4 minutes
(1,222 s, beside two sign-off runs), at the 20-minute aim, mostly in the top's mutants. Giving
that step 4 cores (`-j 4`) did not make it faster (1,413 s on the loaded machine).

    make -j 3 signoff

rebuilds both levels from the committed files to their GDS and views, runs `signoff` whole
on the tile and then the top, and the own checks (`make checks`), and logs each step and the
wall time to `build/signoff-make.log`. From a clean checkout it rebuilt both levels to the
same layout as top-11 and passed sign-off at both levels, in three parts (95 minutes, 24
minutes and 2 hours 8 minutes, the clone brought up to two fixes in between; runs/top-route).
It ends with exit status 1 while the own flat-timing check fails.

Other targets: `make tile-views` (the routed tile, its GDS, LEF, netlist, parasitics and a
Liberty view for each corner), `make top-gds` (the routed top and its GDS), `make checks`,
`make checks-selftest` (each own check on a bad input, which must fail), `make pictures`.
Results go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL is frozen at commit 16cc4a1 ("Return candidate words through one input register a
column"), the last change to `rtl/`; none of the layout and sign-off runs since then called
for another. A change after the freeze needs a reason from a report, a review or a failing
test. At the freeze the tile's 60% utilization gives a die of 72.900 x 72.900 um, 5,314.4
um2 (core 70.74 um square), for `die_area_um2` in the limits.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model and the self-checking top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | specification, interface and design review |
| runs/ | the table of runs and a record of each run that decided something |

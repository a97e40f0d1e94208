# Loggia-FME

Loggia-FME is the fractional motion estimation engine of an HEVC/VVC
encoder core. For each 16x16 luma region it scores the 25 quarter-sample
positions around the integer motion vector and returns, for each of nine
partitions, the best position and its cost (SATD plus lambda-weighted
vector bits). It is one flat block, `fme`, in ASAP7 on a seven-layer stack
(M1 to M7) at 1.06 GHz, with 20 two-port 128x64 banks.

![Banks (green), placed logic (grey) and pins of run10](runs/route-5-small.png)

The picture shows the 20 banks along the north and south edges, the
placed logic and the signal pins of run `run10`, each pin drawn as a mark
across its edge: descriptors and reference window on the west (light and
dark blue), source block on the north (green), results on the east
(magenta), and register port (orange), clocks and resets (red) and scan
(white) on the south. Wires, straps, taps and fill are left out.

The design is **signed off**. Run `run10` was built from a clean checkout
of commit `b004429` with an empty build folder by one
`make -j4 signoff RECORD=1` (LAYOUT_THREADS 6, ROUTE_THREADS 12, THREADS
4), which ran synthesis to GDS, the hand-off views, `signoff run
signoff/fme.toml --record` and every own check in 8,717 s. Every check
passed except `rebuilt`: the committed views were run8's, and routing did
not repeat run8's exactly. Run10's views were committed (`6b4a95f`) and
the same command in the same clone, which rebuilt no stage, gave
**SIGNOFF PASS** with 29 checks passed and every own check passed
(runs/signoff-3.rst). `signoff/pending` is empty. The figures below are
from that run, at commit `6b4a95f`.

**Release 1.0** is built from run10's database at commit `6b4a95f`:
`signoff run signoff/fme.toml --release` gave **SIGNOFF PASS** with 30
checks passed (runs/release-2.rst). `make views` builds its GDS, LEF abstract, netlists
with and without supply pins, SPEF, SDC for `func` and `shift` and Liberty
for WC, TC and BC, and reads each back; the LEF abstract and the Liberty
models are committed in `views/`, where sign-off holds them equal to the
built ones. RTL freeze is declared at commit `1ead826`.

## Targets and results

The next table gives the specification's targets against run10's
figures: sign-off of run10 at commit `6b4a95f` (runs/signoff-3.rst),
whose release run gave the same figures (runs/release-2.rst), unless the
last column names an own check of the same make run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Region period | at most 368 cycles | 320 cycles | bench `workload` |
| Latency, last read to last beat | at most 24 cycles | 22 cycles | bench `workload`, `registers` |
| Cells | planned at the measured size (Specification, section 7) | 91,861 synthesized (88,111 without buffers and ties, limit 147,000), 107,144 routed | sign-off size, placement |
| Setup at SS, 943 ps, func | met | +13.8 ps | sign-off slack |
| Setup at SS, shift | met | +0.821 ns; scan_out +5.38 ns | sign-off slack |
| Hold at FF, both modes | met | +2.2 ps | sign-off slack |
| Slew at SS | at most 320 ps | 303.5 ps at worst | sign-off electrical |
| Clock slew at TT | at most 60 ps (sign-off) | 28.9 ps | sign-off clocks |
| Outline | 3:2, 46% starting utilization, die at most 40,423 um2 | die 246.24 x 164.16 um (40,422.8 um2), core 239.76 x 159.84 um, 46.2% at floorplan, 53.6% routed | sign-off goals, `scripts/check_outline.tcl` |
| SLVT share | at most 35% | 8.9% of routed cells (9,512 of 107,144) | `scripts/check_vt_share.tcl` |
| Static IR drop | at most 2.5% a rail | VDD 2.16% (15.2 mV), VSS 1.82% at 223.1 mW | sign-off ir |
| core_clk insertion, skew, port spread at SS | 350 ps, 80 ps, 40 ps | 289.6, 74.2, 12.8 ps (TT, FF meet) | `scripts/check_clock.tcl` |
| Scan | 8 chains, no domain mixed | 8 chains of 2,064 to 2,065 and 102 flops, shift simulation of the final netlist passes | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| No shape above M7 | none on M8, M9, V7, V8 | 0 shapes | `scripts/check_gds_layers.py` |
| DRC, LVS | clean | 0 violations, LVS passes | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | sign-off mutants |

## Status

Closed:

- Specification, interface (with every place where requests meet) and
  review table (`doc/`), reference model, RTL of every unit at full size,
  and a self-checking testbench of twelve runs that passes on the RTL and
  on both netlists. RTL frozen at `1ead826`, with 100% line and branch
  coverage.
- Constraints for the `func` and `shift` modes. In the shift mode both
  clocks come from the tester's one 100 MHz clock, and scan_en takes the
  shift port budget against both (runs/sdc-1.rst); sdc, constrained,
  exceptions and crossings pass in both modes.
- Floorplan, pins, power grid, scan swap and stitching with a scan_en
  tree, clock tree with slew splitting, global and detailed route, fill,
  GDS, hand-off views read back in fresh sessions, all as `make` stages.
- Run10, a clean build by one `make signoff`: SIGNOFF PASS once its own
  views were committed, with every check of sign-off and every own check
  passed.
- The final stage's repair round on extracted wires swaps threshold-voltage
  twins only, which share footprint and pins, so it keeps every wire and
  needs no new route (runs/eco-1.rst). On run10 it took functional setup
  at SS from -2.3 to +13.8 ps and two slew misses to none with 25 swaps
  (on run8's database: -9.5 to +17.5 ps with 51).
- Release 1.0 from run10's database: `signoff run --release` gave
  SIGNOFF PASS, 30 checks (runs/release-2.rst); the three exit criteria
  (sign-off, no shape on M8, M9, V7 or V8, the platform derived from the
  installed kit) hold on run10.
- CI judges the scan chains on its quick placement (eight chains, one
  domain a chain, lengths, ends, scan_en depth).

Open:

- A clean rebuild does not repeat the routed design exactly. The placed
  databases of run8 and run10 give equal DEF, but after the scan stage,
  whose `repair_design` adds repeaters on the scan_en root net, the same
  cells hang on other repeaters (nets net16395 to net16400), and global
  and detailed route then differ. A clean
  `make signoff` therefore builds views that differ from the committed
  ones, and sign-off's rebuilt check fails until `make release-views` is
  committed; run10 needed that second step (runs/signoff-3.rst). The scan
  stage run four times on run10's placed database gave four different
  results, and twice with address randomization off gave equal DEF (as
  did the tree stage twice on run10's scan database, and the global route
  stage with its repair twice on run10's hold database, with equal usage
  on every layer), so since `056fc68` every layout stage runs under
  `setarch -R`. Detailed route was not run twice. No whole
  run has shown that routing then repeats, and a clean build of that
  commit is a new design whose views must be committed once more before
  `make signoff` passes in one go.
- DRT-1231 on pins of kept wiring in a routed ECO that resized and
  buffered cells, seen on run7 and run8; its cause was not found. The
  final stage no longer routes, so the flow does not meet it.
- The clock slew splits raised core_clk skew at SS from 45.8 to 74.2 ps
  (limit 80), which costs setup on paths whose launch clock is late
  (runs/cts-3.rst).
- Hold at FF is +2.2 ps on the input port path desc_data[16] (run10).
  The final stage reads the SDC, whose port delays count from the mean
  clock arrival, before the extracted wires: on the database of
  runs/eco-1.rst it reported +5.8 ps there, and +1.9 ps with the SDC read
  again after the wires, against sign-off's +1.5 ps on run8. The stages
  should read the SDC after their parasitics, so that hold repair sees
  the port paths as sign-off does.
- Four mutant survivors that no port can see (runs/mutants-2.rst).
- The placement stage's quick branch (CI) keeps scan_en's don't-touch
  mark, which CI clears on a copy before stitching.

## Tools

The project needs the installed tools of its machine: the `signoff`
command (the project's sign-off, whose verdict alone signs the design
off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
and ImageMagick (`make picture`). The ASAP7 kit and platform are used
where they are installed; none of their files is kept here. DRC runs the
KLayout deck of the installed ASAP7 platform with its rules unchanged,
read by sign-off from the kit's folder, and the derived seven-layer
platform links its `drc` folder to the kit's. The kit has no LVS deck, so
sign-off's LVS traces the GDS's metal and vias to every cell pin and holds
each cell's layout to its library's. `make platform` derives the
seven-layer platform from the installed kit with no hand-edited file, and
`make test` shows that it differs from the kit only in the dropped layers
and vias.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: everything that CI runs (below) |
| `make platform` | derives the seven-layer platform into `build/platform` |
| `make synth` | ORFS synthesis into `build/fme` |
| `make floorplan place ir` | own OpenROAD stages to a placed database and a drop estimate |
| `make scan cts groute route final views` | scan chains, clock tree and hold repair, global route, detailed route and extracted repair, GDS, hand-off views |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run` and the project's own checks (`RECORD=1` renews `runs/signoff.csv`) |
| `make views` | hand-off views in `build/fme/views` (GDS, LEF abstract, netlists, SPEF, SDC per mode, Liberty per corner), each read back in a fresh session |
| `make release-views` | copies the LEF abstract and the Liberty models into `views/`, where sign-off holds them equal to the built ones |
| `make datasheet RUN=NAME` | figures of the integration notes (`doc/integration_figures.rst`) from the routed database and its sign-off report |
| `make picture` | the small layout picture |
| `make test` | platform and GDS layer tests |

Run10 was built with `LAYOUT_THREADS=6 ROUTE_THREADS=12 THREADS=4`, before
the layout stages ran with address randomization off. Its placed database
equalled run8's, but its scan stage did not, and global and detailed
route followed (setup before the final round -9.5 ps on run8, -2.3 ps on
run10), so its views differed from run8's and needed `make release-views`
before sign-off's rebuilt check passed (runs/signoff-3.rst).

`make ci` runs `signoff run signoff/fme.toml --only lock,design,bench,coverage,mutants`,
the platform, GDS layer, model and four-state tests, synthesis, floorplan
and a quick global placement, stitches the scan chains on it, then runs
`signoff run --early` and the floorplan and scan check on the stitched
database. In CI, global placement runs without its timing and routability
passes to stay near 20 minutes; the full placement is `make place`.

`build/` is a link to a folder outside the checkout. Every stage is
redone when the content of its inputs changes.

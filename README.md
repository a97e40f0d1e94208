# Loggia-FME

Loggia-FME is the fractional motion estimation engine of an HEVC/VVC
encoder core. For each 16x16 luma region it scores the 25 quarter-sample
positions around the integer motion vector and returns, for each of nine
partitions, the best position and its cost (SATD plus lambda-weighted
vector bits). It is one flat block, `fme`, in ASAP7 on a seven-layer stack
(M1 to M7) at 1.06 GHz, with 20 two-port 128x64 banks.

![Routed layout of run6](runs/route-2.png)

The design is **not signed off**. The first full pass, run `run6`, took
the RTL of commit `1ead826` through synthesis, placement, scan, clock
tree, routing and extraction to a GDS, and a whole `signoff run` in both
modes gave SIGNOFF FAIL: 22 checks pass, among them DRC, LVS, routing,
static drop, equivalence, gate-level simulation and functional-mode
timing at every corner, and six fail (listed below and in
`signoff/pending`). RTL freeze is declared at commit `1ead826`: later RTL
changes need a reason from a report, a review or a failing test.
Run `run7` carried run6's placement through the scan enable tree and the
port buffers made after run6 to a routed database without violations,
but its repair round on extracted parasitics stopped with DRT-1231, so it
has no GDS and no sign-off run (runs/route-3.rst).

## Targets and results

The layout figures come from run `run6`: RTL `1ead826`, flow commits
`1c24297` (tree) and `7fbbbef` (final stage, run with the separate
extraction session and 5 ps margin that were committed in `286f5b4`),
signed off with the shift constraints of commit `1594bd6`
(runs/cts-2.rst, runs/route-2.rst, runs/signoff-1.rst). Function figures
come from the same sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Region period | at most 368 cycles | 320 cycles | sign-off of `run6`, bench `workload` |
| Latency, last read to last beat | at most 24 cycles | 22 cycles | bench `workload`, `registers` |
| Cells | about 49,000 placed, ceiling 98,000 | 91,861 synthesized, 104,576 routed | `run6` (sign-off size and placement) |
| Setup at SS, 943 ps, func | met | +9.5 ps | sign-off of `run6` |
| Hold at FF, func | met | +1.0 ps | sign-off of `run6` |
| Setup in shift | met | -2.35 ns at SS (scan_en) | sign-off of `run6` |
| Outline | 3:2, 46% starting utilization | die 246.24 x 164.16 um, core 239.76 x 159.84 um, 46.2% at floorplan, 53.6% routed | `run6` |
| SLVT share | at most 35% | 8.4% of routed cells | `run6` (`scripts/check_vt_share.tcl`) |
| Static IR drop | at most 2.5% a rail | 2.13% (14.9 mV) at 221.9 mW | sign-off of `run6` |
| core_clk insertion, skew, port spread at SS | 350 ps, 80 ps, 40 ps | 262.3, 45.8, 11.1 ps at the tree (TT, FF meet) | `run6` (`scripts/check_clock.tcl`, runs/cts-2.rst) |
| Clock slew at TT | at most 60 ps (sign-off) | 63.7 ps on 9 of 14,556 clock pins | sign-off of `run6` |
| DRC, LVS | clean | 0 violations, LVS passes | sign-off of `run6` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off of `run6` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | sign-off of `run6` |

## Status

Closed:

- Specification, interface and review table (`doc/`), reference model,
  RTL of every unit at full size, and a self-checking testbench of twelve
  runs that passes on the RTL and on both netlists. RTL frozen at
  `1ead826`, with 100% line and branch coverage.
- Constraints for the `func` and `shift` modes, floorplan, pins, power
  grid, scan swap and stitching, clock tree, global and detailed route,
  extracted repair, fill, GDS, hand-off views, all as `make` stages.
- Functional-mode timing at SS, TT and FF after extraction, DRC, LVS,
  routing, static drop, equivalence, RTL match, crossings and structure
  pass in sign-off on run6.
- Clock tree: insertion, skew and port spread meet their limits at every
  corner (runs/cts-2.rst).

Open (each sign-off failure is also a row of `signoff/pending`):

- Shift-mode setup, -2.35 ns at SS: placement repair had buffered
  scan_en as a chain of about 1,080 buffers. The scan stage now builds a
  buffer tree for it (commit `dc8975c`), which run6 predates; a partial
  sign-off of run7 passes these paths (runs/route-3.rst).
- The paths from scan_en through the scan_out gates cannot meet the
  943 ps bound on scan_en once the 2 ns output budget is taken from it.
  A change of constraints (commit `1594bd6`) met them but broke the
  crossing, hold and exception checks and was taken back (`5cf35cd`).
  Registering the scan_out gate's enable is the next step.
- Electrical: 7 pins over the 320 ps slew limit at SS after routing, and
  38 ports without a buffer. Port buffers (global route stage) and slew
  repair in the final stage's repair round came after run6 (`286f5b4`);
  the port buffer check passes on run7, whose scan enable leaves left 18
  enable pins up to 331 ps.
- Clock slew at TT: 63.7 ps on 9 clock pins against sign-off's 60 ps.
- The sdc, constrained and exceptions checks failed on run6 with the
  shift constraints of `1594bd6`. With the constraints of `5cf35cd` and
  the scan ports' functional budgets in `signoff/fme.toml` they pass on
  the same database (`--only sdc,constrained,exceptions`).
- The floorplan check fails on run6's placement: 15 flops reach scan_en
  through more than 64 buffers of the chain. Placement should leave
  scan_en to the scan stage's tree.
- The final stage's repair round stopped with DRT-1231 on run7, on a pin
  of a cell that it had not changed (runs/route-3.rst). The nets of cells
  beside each changed cell should be routed again as well.
- The cell count is 2.1 times the planned 49,000 and over the 98,000
  ceiling after routing; sign-off's size check on the synthesized netlist
  passes (91,861, limit 147,000).
- Four mutant survivors that no port can see (runs/mutants-2.rst).
- CI does not stitch chains; the scan shift simulation runs in `make
  signoff` only.

## Use

The project needs the installed tools of its machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout with its Python module. The ASAP7 kit and platform are used where
they are installed; none of their files is kept here.

| Command | Does |
|---|---|
| `make ci` | the test command: everything that CI runs (below) |
| `make platform` | derives the seven-layer platform into `build/platform` |
| `make synth` | ORFS synthesis into `build/fme` |
| `make floorplan place ir` | own OpenROAD stages to a placed database and a drop estimate |
| `make scan cts groute route final views` | scan chains, clock tree and hold repair, global route, detailed route and extracted repair, GDS, hand-off views |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make test` | platform and GDS layer tests |

`make ci` runs `signoff run signoff/fme.toml --only lock,design,bench,coverage,mutants`,
the platform, GDS layer, model and four-state tests, synthesis, floorplan
and global placement, `signoff run --early` on the placed database, and
the floorplan check. In CI, global placement runs without its timing and
routability passes to stay near 20 minutes; the full placement is `make
place`.

`build/` is a link to a folder outside the checkout. Every stage is
redone when the content of its inputs changes.

# Marten-RSI

Marten-RSI is the receive stream identification and queue steering block of
an eight-port 100GbE time-sensitive end-station NIC, in ASAP7 at 892.86 MHz.
Each port has a hardened partition, `rsi_port`, which parses every frame,
forms its 802.1CB stream keys, looks them up in a two-way cuckoo table with
a stash, counts the stream's frames and octets in SEC-DED protected SRAM, and
emits a 128-bit descriptor. The top, `marten_rsi`, places the partition eight
times in a row, bridges APB into the core clock, chains configuration and
time through the partitions, and merges the eight descriptor streams onto two
lanes to the host queue engine.

![marten_rsi placed](runs/marten_rsi_place.png)

The partition `rsi_port` is signed off: run S22, the sign-off step of
`make -j2 signoff` on a clean clone, ended SIGNOFF PASS with 27 checks
passed on P11c, which that make rebuilt from RTL equal to P11. The top
`marten_rsi`, and so the design as a whole, is **not signed off**. Its
latest whole run, S24 on T17m (the top rebuilt by the same make, with
five M9 straps under each bump column added in its final stage), ended
SIGNOFF OPEN with 28 checks passed (drc, lvs, levels, slack and clocks
among them); only the static IR drop on VDD is open: 2.21% against the
top's 2%, with VSS now passing at 1.91%. Setup passes at every corner
(+4.1 ps at SS), as does hold (+6.2 ps at FF). The VDD item stays open as
a sign-off tool item, because the check draws each partition's power at
one row across its centre. The project's flat IR analysis of both grids
stands in (0.60% VDD, 1.08% VSS).

![marten_rsi routed](runs/marten_rsi_route.png)

![rsi_port routed](runs/rsi_port_route.png)

The pictures are drawn from the GDS of T17m (top, where the M9 straps
under the bumps cover most of the view) and P11 (partition) by
`flow/common/gds_image.py`.

## Targets

Slacks and power rest on the fakeram SRAM models and are estimates. Run
names refer to [runs/index.rst](runs/index.rst). P11c and T17c are the
two levels as `make -j2 signoff` rebuilt them on a clean clone of
`07a0bfa`, equal to P11 and T17e; S22 and S23 are that make's sign-off
runs. T17m is T17c's final stage with the M9 straps of `6526389`, and
S24 its whole sign-off run. Flat figures are `make -k targets-routed` on
S24's netlist and parasitics with S22's for each partition copy; the flat
IR figure is `make flat-ir-routed` on T17m's and P11c's final databases.

| Target | Limit | Measured | From |
|---|---|---|---|
| Port rate, one 64-byte frame every 6 cycles | at least 148.8 Mframes/s | 148.81 | bench run test=workload, S22 and S24 |
| Latency, last beat in to descriptor out | at most 10 cycles | 9 | same runs |
| Setup at SS, 5% OCV, 34 ps uncertainty | slack at least 0 | rsi_port: +32.3 ps; marten_rsi: +4.1 ps (`scan_out[0]`); flat: +7.0 ps (the same path) | S22, S24, flat T17m |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | rsi_port: +5.1 ps at FF; marten_rsi: +6.2 ps at FF, +10.6 ps at SS; flat: +20.8 ps at SS, +5.4 ps at FF | S22, S24, flat T17m |
| Partition utilisation | 52% (within 2 points) | 52.1% routed (cells 4,606.1, taps 65.3, SRAMs 5,617.9 of a 19,754.2 um2 core) | P11c, `make targets-routed` |
| Top channels | at most 12 um | 12.00 um | T17m, same |
| SLVT share of cells | at most 25% | 2.65% rsi_port, 0.87% marten_rsi, 2.50% flat | P11c, T17m |
| Insertion delay | at most 600 ps | 548.0 ps flat at SS in func mode (515.4 ps in shift) | flat clock report, T17m with P11c |
| Skew over all registers | at most 100 ps | 83.3 ps flat at SS in func mode (54.9 ps in shift, 80.8 ps at FF) | same |
| Tap arrival spread, both corners | within 15 ps | 5.7 ps flat at SS, 5.5 ps at FF | same |
| Hold buffers | under 10% of cell area | 6.89% rsi_port, 5.59% marten_rsi, 6.80% flat | P11c, T17m |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | rsi_port alone: VDD 0.41%, VSS 0.45% (S22). marten_rsi alone: VDD 2.21% (pending as a tool item, see Open), VSS 1.91% (S24, each partition's 30.23 mW drawn at one row across its centre). Flat, both grids (SRAMs at the specification's 1.5 and 2.5 mW, 124.0 mW in all): VDD 0.60%, VSS 1.08% | S22, S24, `make flat-ir-routed` on T17m and P11c |

## Status

Closed: the specification (`doc/`), the reference model, the full-size RTL
of both levels, the self-checking testbench (passing at both levels in
`signoff`), 100% line and branch coverage in CI, mutants, the four-state
reset check, the constraints of both levels in both modes, the scan shift
simulation of every chain of both levels (the partition's in CI), the
both levels rebuilt from a clean checkout to GDS and views by `make -j2
signoff` with whole `signoff` runs (partition P11c: S22, SIGNOFF PASS;
top T17c: S23, SIGNOFF OPEN; top T17m with the bump straps: S24, SIGNOFF
OPEN on VDD IR only), flat timing and every target check on the routed
design (all pass).

RTL freeze: the RTL is frozen from commit `713ab09`. Five changes came
from reports since: the time hop registers `time_in` at the partition's
pins (run G2, `runs/port_route.rst`); the merger's lane ready selects at
the registers instead of in clock-gate enables (run T4); the next head and
the granted entry come from modules of their own (T6 sign-off, -170.8 ps
on `lane0_ready`); and each skid and lane register chooses with
`lane_ready` between two precomputed next values (T7's placement, where
the take still crossed the north band through four gates). The last two
are in `runs/top_route.rst`. The fifth gives each lane an output stage
of two entries, so that `lane_ready` reaches only that stage and the skid
buffers see a registered ready (S17's setup report: -49.7 ps from
`lane0_ready` across the north band; `runs/top_route.rst`, T16). A later
RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

Outline for 52% utilisation: the partition's core width allows for the
growth of its cell area from the floorplan to routing measured in R3
(13.6%). P4 came out at 125.28 x 157.68 um of core (19,754.2 um2), die
126.14 x 162.00 um, and 51.4% after routing (P6 51.5%, P11 52.1%). The
top strip that follows with 12 um channels and bands is 8 x 126.14 + 9 x
12 um = 1,117.15 um by 179.28 um, built and routed in run T10.

Open:

- Top static IR drop on VDD (S24): 2.21% against the top's 2%, pending as
  a sign-off tool item (signoff 1.6d). VSS passes at 1.91% since the five
  M9 straps under each bump column (T17m; both rails were 3.52% and 4.99%
  in S21). The check draws each partition's 30.23 mW at one row of nodes
  across the partition's centre, where the partition's current really
  spreads over its area and its own check counts the drop inside it; the
  worst node is `u_port1`'s, whose centre lies midway between two VDD bump
  columns, so its current crosses up to 25 um of M8. That power also counts
  the SRAMs at their fakeram Liberty power (15.2 mW a partition) plus the
  limits' `macro_mw` (11 mW), which the check adds, where the
  specification assumes 1.5 and 2.5 mW a macro; that limit may misstate the
  requirement. Two attempts have been made on the top's grid: M8 straps of
  0.62 um at a 2.4 um pitch in place of 1.6 um straps 10 um apart (in
  `flow/marten_rsi/pdn.tcl`), and the M9 straps under the bumps. The
  project's flat analysis of both grids stands in: with each partition's
  cells at their sign-off table and the SRAMs at the specification's
  figures (124.0 mW in all) it reads 0.60% (VDD) and 1.08% (VSS), within
  the 3% total (`make flat-ir-routed` on T17m and P11c).
- Setup margin is thin where the top meets the partitions' scan outputs:
  +4.1 ps at SS on `scan_out[0]` (S24), whose output delay counts from the top's
  mean register arrival while the path is launched inside `u_port7`. The
  ECO clocks the top's registers about 9 ps later for it (its roots in
  RVT).
- The partition's routed-database ECO (`make flow-port-eco`, with new
  wires) is still a trial; the top's ECO swaps threshold voltages only.

Known weaknesses: the top's bench does not see the partitions' descriptor
pins, so it takes any descriptor lost under lane backpressure for a legal
FIFO drop. The FIFO's rule is checked instead by the partition's own bench,
`tb/rsi_port_fifo_tb.sv` (run `test=backpressure`, the extra bench of
`signoff/rsi_port.toml`). It drives `desc_ready` itself, follows the FIFO's
content from the partition's pins, and judges every frame against the drop
rule and the resolve cycle of the interface manual ("Descriptor"). Its
stalls are released in every phase of the resolves, so that at least 14
frames resolve at a full FIFO while `desc_ready` takes one. It catches the
former survivor of the partition's draw, `output_free` stuck at 0 in the
FIFO's accept (mutant 103): `signoff run signoff/rsi_port.toml --only
mutants` caught 30 of 30 and 20 of 20 (`runs/port_route.rst`, "Descriptor
FIFO bench"). Its frames all miss in an empty table and it reads no
register, so it does not check hits, counts or `FIFO_DROPS`. As an extra
bench it runs only in the partition's coverage and mutants checks, not in
CI's bench check, and it does not count at a release, where the draw's
control part stands at 19 of 20. Table writes that land between the probes
of one frame, and the wrap of the 32-bit event counts, are not checked by
the bench.

## Required tools

- `signoff` (the machine's sign-off command; the project's sign-off). One
  item is pending against the command itself: the top's static IR check
  (`marten_rsi:ir:drop/VDD`, see Open), for which the project's flat IR
  analysis (`make flat-ir`) stands in.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), with the ASAP7 platform
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
- Python 3 and tclsh (tcllib)

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It regenerates the bench cases and compares them with `tests/cases/`, runs
`signoff` on the bench of both levels and on the coverage and mutants of
the top, runs the four-state reset check in Icarus, takes `rsi_port`
through global placement with the floorplan and constraint checks, runs
`signoff --early` on both levels, and shifts a pattern through the placed
partition's four scan chains. Other targets:

| Target | What it does |
|---|---|
| `make flow-port-place` | `rsi_port` from RTL to detailed placement |
| `make flow-top-place` | `marten_rsi` to detailed placement, with the placed partition's views |
| `make flow-check` | floorplan and scan targets of both placed levels |
| `make xcheck` | four-state reset check of the top in Icarus |
| `make cases` | regenerate `tests/cases/` from the model |
| `make flow-port-views` | `rsi_port` to GDS and its hand-off views (LEF, Liberty and SPEF a corner, netlist, SDC) |
| `make flow-port-eco` | the trial ECO on the routed partition (not in the final database) |
| `make flow-top-final` | `marten_rsi` to its final database and GDS on the routed partition's views |
| `make scan-shift` | scan shift through every chain of both levels |
| `make flat-ir`, `make flat-ir-routed` | flat static IR of both grids from the bumps |
| `make targets-check`, `make targets-routed` | the project's target checks, and flat timing of the routed levels |
| `make views` | hand-off views of both levels into `build/views/` (GDS, LEF, Liberty and SPEF a corner, netlist, SDC) |
| `make bump-sources` | the top's bump feed points for its sign-off configuration, from its final database |
| `make -j2 signoff` | both levels from the committed files to GDS and views, `signoff run` on each, then the scan shift, target checks, flat timing, flat IR and four-state checks on the routed design; fails unless both levels give SIGNOFF PASS and every own check passes |

`build/` holds every generated file and can be deleted; `make` rebuilds it
from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface (`interface.rst`), the review table, integration notes |
| `rtl/` | SystemVerilog: `port/` the partition, `top/` the top, `lib/` wrappers of SRAMs, clock gates and synchronisers |
| `tb/`, `model/`, `tests/` | testbench, Python reference model and case generator, generated cases, the Icarus check |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | the flow: per-block settings and scripts, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | `signoff` configurations and design descriptions |
| `runs/` | run table, run records and layout pictures |

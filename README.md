# ondatra_chest

ondatra_chest is the uplink channel estimator and combiner of an NTN payload's baseband die, with
intra-slot Doppler-drift tracking. For each beam it turns up to four DMRS symbols into per-pilot
least-squares estimates, fits the phase drift of every fit group against the beam tracker's prior,
builds a channel grid in two SRAMs, and equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. One instance serves eight beams per 125 us slot. The block is
implemented flat on ASAP7 at 1.1 GHz, with ten `fakeram_256x128` macros, and delivered as the
routed frozen block and its kit update ECO.

![routed layout](runs/signoff-6.png)

The routed layout of run signoff-6 (280 x 193 um), drawn by `make picture-final`. The SRAM row lies
along the south edge; `clk_core` enters in the middle of the north edge.

The design is described in the [specification](doc/plan.rst), its ports and registers in the
[interface description](doc/interface.rst), what a top level needs in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst). The runs are recorded in [runs/](runs/README.rst).

## Targets and results

`make signoff` (run signoff-6) rebuilt the frozen block and the kit update ECO from a clean checkout
of commit 0aa40c4 and ran the sign-off command on each. Both runs end in SIGNOFF OPEN, not PASS:
every check passes except one item of the SDC check, the least output delay of the tracker ports.
The locked limits count the tracker budgets from the mean register arrival, while the requirement
counts the tracker's inside share from the clock pin, insertion included. The SDCs follow the
requirement for the tracker outputs, which no layout can do while also meeting the limit's least
delay from the mean arrival (specification, Design sizes and margins). The item stands in
[signoff/pending](signoff/pending) as a locked limit that misstates the requirement, so **the block
is not signed off**. Every check of the project's own passed in the same run.

| target | limit | frozen block | kit update ECO |
|---|---|---|---|
| clk_core setup at SS | 909 ps, slack >= 0 | +26.5 ps (func), +740.3 ps (shift) | +34.3 ps, with the update's wire capacitance |
| hold at FF and SS | slack >= 0 | +0.8 ps (FF), +16.3 ps (SS) | +6.5 ps (FF), +25.9 ps (SS) |
| uncertainty, derates | 27 / 8 ps, 5% (10% on the SRAMs) | in both mode SDCs | same SDCs |
| ingress, egress, register port budgets | 410 / 455 ps, 40% | met from the mean arrival | met |
| tracker budgets | 590 ps each way | inputs met from the mean arrival; outputs met from the clock pin (+49.7 ps at SS by the flow's extraction, in a separate timing session); the SDC item against the mean is open | same |
| clock slew | 60 ps at every clock pin | 22.9 ps at the clock pins at TT; 49.1 ps worst over all pins, corners and modes (own report) | 23.1 ps; 50.5 ps |
| port-register skew | 45 ps (plan: 30 ps) | 10.6 ps (37 tracker output registers listed apart) | 10.4 ps |
| slot of eight beams | 137,500 cycles | 99,351 | 99,351 |
| fit latency | 3,600 cycles | 2,914 | 2,914 |
| equalizer latency | 17 cycles | 17 | 17 |
| size | about 51,000 instances (lock: 102,000 planned) | 90,387 cells after synthesis, 108,533 placed | 109,991 placed |
| outline | 1.45:1 at 52% | 280.04 x 193.32 um (1.449:1), 52% at the floorplan, 58.4% routed | unchanged |
| pin edges, layers | as specified, signals M1-M7, power M8-M9 | met (own floorplan check, sign-off routing check) | pins and pin order unchanged (frozen check) |
| SLVT share | 28% of cells | 10.3% of the routed cells (own census) | 10.2% |
| static IR drop | 3% a rail, 5 mW a macro | 0.91% (fed over all M9 straps) | 0.94% |
| DRC, LVS | clean | pass (DRC on a sample of windows) | pass |
| global route overflow | none before detailed routing | none after the first global route or after repair | incremental |
| kit update ECO | 0 banned, <= 5% changed, targets met | | 0 banned, 2.35% changed, every target met but the tracker SDC item |

Figures are from run signoff-6 unless the row says otherwise. Timing and power through the SRAMs
rest on the kit's typical-only SRAM view, derated by 10%, and are estimates in that part.

## RTL freeze

The RTL is frozen at commit 9a3931b. Its synthesis gives 90,397 cells (90,387 standard cells and the
ten macros) and 25,780 um^2, and the floorplan's 52% utilization and 1.45:1 outline fix the die at
280.04 x 193.32 um. Later RTL changes need a reason from a report, a review finding or a failing
test. CI runs the coverage check from the freeze on.

## Test command

```
signoff run signoff/ondatra_chest.toml --only lock,design,bench,mutants,coverage
```

This runs the nine testbench runs against the reference model, the mutation check and coverage. CI
(`.ci/run`, 11 to 15 minutes) runs it, then the layout flow through placement (`make place`), the
equivalence check of the placed netlist against the RTL (`make equivalence`), `signoff run --early` on
the placed layout (`make early`), and the floorplan and scan check (`make check-floorplan`), each
also on a known bad input.

## Building and hand-off

| target | what it does |
|---|---|
| `make signoff` | rebuilds both layouts from the committed files and runs the sign-off command on each (configurations `signoff/ondatra_chest.toml` and `signoff/ondatra_chest_eco.toml`) and every own check below; about 70 minutes on 8 threads. It fails unless both runs print SIGNOFF PASS. Give `SIGNOFF_FLAGS=--record` after a change that moves the recorded figures. |
| `make final`, `make eco-final` | the frozen block's and the ECO's DEF and merged GDS |
| `make views` | the hand-off views of the ECO (`VIEWS_SOURCE=build/route` for the frozen block): LEF, Liberty and SPEF for SS, TT and FF, netlist, SDCs and the pin order |
| `make check-floorplan` | utilization, outline, macro row and orientation, keep-outs, pin edges, clock pin, layers and scan chains |
| `make census` | banned cells of the kit update and the SLVT share of the synthesized, routed and ECO netlists |
| `make clock-report`, `make clock-report-eco` | insertion, port-register skew, branch offsets and the slew at every clock pin, in both modes at SS, TT and FF |
| `make scan-shift`, `make scan-shift-eco` | a shift through all 16 scan chains of the routed and the ECO netlist |
| `make reset-four-state` | a four-state run in which no control output may be unknown after reset |

Each own check has a `-bad` target that shows it failing on an input from tests/cases (the views
check fails with `'VIEWS_FF_LIBS=$(SLOW_LIBS)'`). `build/` holds every result and is not committed.

## Tools

The project needs `signoff`, the installed sign-off command, which is the only judge of sign-off; a
design is signed off only when it prints SIGNOFF PASS. Synthesis, layout, simulation and the
equivalence check are done by installed tools named in the notes of [tools/](tools/README.rst), which
give their versions and which tool runs each step. The flow uses OpenROAD for pictures and checks,
KLayout for the GDS, Verilator for the testbench, and `make`, `tclsh` and `python3`. Nothing is
downloaded.

## Status

Closed: the specification, the reference model, the whole RTL (frozen), the nine-run testbench (all
pass, coverage 98.1% of lines and 97.7% of branches, mutants 27 of 30 overall and 19 of 20 in control
logic), the constraints of both modes, the layout flow to GDS with global routing free of overflow,
the kit update ECO with its own sign-off configuration, `make signoff`, the hand-off views and the
integration notes.

Open, in [signoff/pending](signoff/pending): the locked limits count the tracker outputs' budget
from the mean register arrival; the SDCs count it from the clock pin, as the requirement does, and
the SDC check stays open on that item in both sign-off runs.

Noticed and not changed:

- The frozen block meets hold at FF by only 0.8 ps (the ECO by 6.5 ps).
- The worst setup paths are the tracker inputs, which carry about five hold buffers each where their
  hold needs one or two (the hold repair pads endpoints that meet hold narrowly); the core's own
  paths have more slack.
- The design has about 90,000 cells against the requirement's estimate of 51,000; the fit alone has
  about 40,000 (run place-1).
- The clock insertion is about 290 ps at SS against the plan's 250 ps, since single clock gates drive
  up to about 5,000 flip-flops.

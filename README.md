# ondatra_chest

ondatra_chest is the uplink channel estimator and combiner of an NTN payload's baseband die, with
intra-slot Doppler-drift tracking. For each beam it turns up to four DMRS symbols into per-pilot
least-squares estimates, fits the phase drift of every fit group against the beam tracker's prior,
builds a channel grid in two SRAMs, and equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. One instance serves eight beams per 125 us slot. The block is
implemented flat on ASAP7 at 1.1 GHz, with ten `fakeram_256x128` macros, and delivered as the
routed frozen block and its kit update ECO.

![routed layout](runs/signoff-10.png)

The routed frozen block of release 1.1, run signoff-10 (257 x 177 um), drawn by `make picture-final`.
The SRAM row lies along the south edge; `clk_core` enters in the middle of the north edge.

The design is described in the [specification](doc/plan.rst), its ports and registers in the
[interface description](doc/interface.rst), what a top level needs in the
[integration notes](doc/integration.rst), and the reviews of the plan and of release 1.1 in the
[design review](doc/design_review.rst). The runs are recorded in [runs/](runs/README.rst).

## Release 1.1

Release 1.1 is commit e541aa5. It recovers area with the function unchanged: every port, register,
result, latency and reset behaviour of release 1.0 stays, and the locked testbench and reference model
judge it as they judged release 1.0. Run signoff-10 rebuilt the frozen block and the kit update ECO
from a clean checkout of that commit with an empty build folder and environment. `make signoff`
printed SIGNOFF PASS for `ondatra_chest` and `ondatra_chest-eco` and passed every own check, `make
views` wrote the hand-off views, and `signoff run --release` printed SIGNOFF PASS for both again, with
29 and 30 checks passed, so **the block is signed off**.
[signoff/pending](signoff/pending) is empty. Later commits change only documents, run records,
two faults of the views check's bad case (tests/cases) and the wording of three comments and one
error message of the views scripts. One aim of the release's closure is not met:
the tracker inputs still carry about four hold buffers each where about two match their hold, after
three attempts (run tracker-input-1, and the list below). It is no sign-off target, so it stands in
this README and not in signoff/pending.

| target | limit | frozen block | kit update ECO |
|---|---|---|---|
| clk_core setup at SS | 909 ps, slack >= 0 | +43.3 ps (func), +756.3 ps (shift) | +37.9 ps (func), +753.8 ps (shift), with the update's wire capacitance |
| hold at FF and SS | slack >= 0 | +9.1 ps (FF), +30.6 ps (SS) | +9.3 ps (FF), +31.0 ps (SS) |
| uncertainty, derates | 27 / 8 ps, 5% (10% on the SRAMs) | in both mode SDCs | same SDCs |
| ingress, egress, register port budgets | 410 / 455 ps, 40% | met from the mean arrival | met |
| tracker budgets | 590 ps each way, outputs from the clock pin | met, outputs from the clock pin (SDC check) | met |
| clock slew | 60 ps at every clock pin | 22.1 ps at the clock pins at TT; 50.4 ps worst over all pins, corners and modes (own report) | 22.5 ps; 52.2 ps |
| port-register skew | 45 ps (plan: 30 ps) | 8.8 ps (37 tracker output registers listed apart) | 8.4 ps |
| slot of eight beams | 137,500 cycles, and at most 8 x the fit's growth over 99,351 | 99,423 (+72, 8 x 9) | 99,423 |
| fit latency | 3,600 cycles | 2,923 (2,905 at N = 4, g = 1) | 2,923 |
| equalizer latency | 17 cycles | 17 | 17 |
| size | about 51,000 instances (lock: 102,000 planned) | 61,237 cells after synthesis (61,227 standard cells), 68,162 placed | 68,188 placed |
| outline | 1.45:1 at 52%, fixed at RTL freeze | 256.72 x 176.85 um (1.452:1), 52% at the floorplan, 55.8% routed | unchanged |
| pin edges, layers | as specified, signals M1-M7, power M8-M9 | met (own floorplan check, sign-off routing check) | pins and pin order unchanged (frozen check) |
| SLVT share | 28% of cells | 20.2% of the routed cells (own census) | 20.2% |
| static IR drop | 3% a rail, 5 mW a macro | 0.97% (fed over all M9 straps) | 0.98% |
| DRC, LVS | clean | pass (DRC on a sample of windows) | pass |
| global route overflow | none before detailed routing | none at the first global route; 2 edges 2 tracks over the adjusted capacity after repair, with free tracks | incremental |
| hold buffers | (none set) | 1,792, 2.6% of the placed cells (own census) | 1,818, 2.7% |
| kit update ECO | 0 banned, <= 5% changed, targets met | | 0 banned, 0.07% (48 cells) changed, every target met |

Figures are from run signoff-10. Timing and power through the SRAMs rest on the kit's typical-only
SRAM view, derated by 10%, and are estimates in that part. Against release 1.0 (run signoff-8) the
block has 61,237 cells after synthesis against 90,397, a die of 45,401 against 54,137 um^2,
98.0 mW against 106.6 mW, and 279.3 ps of clock insertion at SS against 285.4 ps.

The kit update changes no RTL, so the repository has no `eco/` folder and no patch: the ECO is the
script stage `make eco` (flow/ondatra_chest/eco.tcl), which swaps banned cells and repairs timing on
the routed frozen database extracted with the update's rules, and routes the changed nets again. It
has its own sign-off configuration, `signoff/ondatra_chest_eco.toml`, with the same limits, a
[frozen] table and a goal of at most 5% changed cells.

Hand-off to the payload top:

| item | file | make target |
|---|---|---|
| routed frozen block | `build/final/ondatra_chest.def`, `.gds`; `build/route_hold/ondatra_chest.odb` | `make final` |
| kit update ECO database | `build/eco_final/ondatra_chest.def`, `.gds`; `build/eco/ondatra_chest.odb` | `make eco-final` |
| abstract | `build/views/ondatra_chest.lef` | `make views` |
| timing abstract | `build/views/ondatra_chest_SS.lib`, `_TT.lib`, `_FF.lib` | `make views` |
| parasitics | `build/views/ondatra_chest_SS.spef`, `_TT.spef`, `_FF.spef` | `make views` |
| netlist | `build/views/ondatra_chest.v` | `make views` |
| constraints, one file a mode and corner | `build/views/ondatra_chest_func_SS.sdc`, `_func_TT.sdc`, `_func_FF.sdc`, `_shift_SS.sdc`, `_shift_TT.sdc`, `_shift_FF.sdc` | `make views` |
| pin order | `build/views/ondatra_chest_pins.txt` | `make views` |

`make views-check` checks the abstract against the DEF and the pin order, and the SS and FF timing
views, each read with the constraints of its corner, against the flat routed ECO, port by port; `make
views-check-corner-bad` shows it failing where a view is read with the other corner's constraints. The
integration notes give its figures, which constraints file a top reads at which corner and mode, and
what the views leave out.

Open: nothing is listed in signoff/pending. Noticed and not changed:

- Three units stay above the requirement's estimates after three attempts each: the fit (29,261
  cells against 15,000), the grid build (4,763 against 4,000) and egress and control (4,324 against
  4,000), so the block has 61,268 cells by unit against about 51,000. The specification gives the
  reasons: the fit's arithmetic alone is about 14,300 cells, and fewer multipliers would break the
  3,600-cycle bound.
- The tracker inputs still carry about four hold buffers each (79 in signoff-10). Their registers are
  ungated, and the mean arrival that their budget counts from is set by gated registers, whose delay
  grows more from FF to SS, so they come about 25 ps after the mean at FF. A clock branch of their own
  could not meet the mean at both corners within the 45 ps port-register bound (run
  tracker-input-1), and the repair on the extracted wires pads ends that meet hold narrowly.
- The workload's slot grows by exactly eight times the cycles that the fit adds to a beam, the most
  that the plan allows. Beams of fewer than four DMRS symbols are now paced by the grid build's
  write-back: the N = 3, g = 1 beam of the shapes_a run takes 2,877 cycles, 723 below the bound.
- The sign-off command builds the testbench without assertion checking, so the RTL's assertions (in
  the equalizer and the grid build) are checked by `make assertions` alone. The equalizer's phasor
  queue has no check of its own (design review B4).
- The global routes' estimate puts the clock's insertion about a quarter above the extraction, so the
  routing stage repairs no hold (run route-3).
- With `scan_en` held at 1, OpenSTA passes no rising edge through the clock gates, so the views
  check's flat timing has no shift-mode check for registers behind them; the sign-off command times
  them.
- The westmost VDD strap on M9 is only 0.6 um wide and ends at y = 89.95 um, and the worst IR-drop
  point (0.98% in the ECO) lies beside it; the cause in the grid script was not diagnosed.
- The SRAM has no layout in the kit, so its cells are empty in the GDS, and its timing view is typical
  only. The IR drop is computed with every M9 strap fed, as the block's supply pins; the DRC deck
  samples its windows. The abstract blocks M1 to M9 over the whole die.

## Release 1.0

Release 1.0 is commit 5c3772d, signed off in run signoff-8: from a clean checkout of that commit, `make
signoff` printed SIGNOFF PASS for `ondatra_chest` and `ondatra_chest-eco` with every own check, and
`signoff run --release` passed both (29 and 30 checks). To rebuild it, clone the repository, run
`git checkout 5c3772d`, and run `make signoff` (about 90 minutes on 8 threads). Its main figures:

| figure | frozen block | kit update ECO |
|---|---|---|
| setup at SS | +35.1 ps | +29.7 ps |
| hold at FF, SS | +6.3 ps, +31.8 ps | +7.0 ps, +33.6 ps |
| cells | 90,397 after synthesis, 100,017 placed | 100,037 placed |
| die | 280.04 x 193.32 um | unchanged |
| clock insertion at SS | 285.4 ps | |
| static IR drop, power | 0.82%, 106.6 mW | 0.83%, 106.9 mW |
| hold buffers | 2,260 (2.3%) | 2,280 (2.3%) |
| slot, fit latency | 99,351, 2,914 cycles | |
| cells changed by the ECO | | 0.04% (41), 0 banned |

## RTL freeze

The RTL of release 1.1 is frozen at commit f2adf27. Its synthesis gives 61,237 cells (61,227 standard
cells and the ten macros) and 21,412 um^2, and the floorplan's 52% utilization and 1.45:1 outline fix
the die at 256.72 x 176.85 um. The cell census by unit (`make unit-census`) against the requirement's
estimates:

| unit | estimate | release 1.0 | release 1.1 |
|---|---|---|---|
| ingress and LS | 4,000 | 3,954 | 3,938 |
| drift fit | 15,000 | 44,071 | 29,261 |
| grid build | 4,000 | 11,071 | 4,763 |
| equalizer lanes | 24,000 | 26,690 | 18,772 |
| egress and control | 4,000 | 5,032 | 4,324 |
| top and wrappers | | 209 | 210 |
| total | 51,000 | 91,027 | 61,268 |

The fit, the grid build and egress and control stay above their estimates after three attempts each;
the specification (Design sizes and margins, and each unit's section) gives the reasons. Later RTL
changes need a reason from a report, a review finding or a failing test. The freeze was first
declared at commit ce5a073; two later commits only gave registers the names that the sign-off RTL
check pairs (run signoff-9), with the same cells. CI runs the coverage check from the freeze on.
Release 1.0 was frozen at commit 9a3931b.

## Test command

```
signoff run signoff/ondatra_chest.toml --only lock,design,bench,mutants,coverage
```

This runs the nine testbench runs against the reference model, the mutation check and coverage. CI
(`.ci/run`, 10.5 minutes in a clean clone of commit 493cc5b with an empty environment) runs it, then the RTL's assertions over the same runs in the simulator (`make assertions`), the layout flow through placement (`make place`), the
equivalence check of the placed netlist against the RTL (`make equivalence`), `signoff run --early` on
the placed layout (`make early`), and the floorplan and scan check (`make check-floorplan`), each
also on a known bad input.

## Building

| target | what it does |
|---|---|
| `make signoff` | rebuilds both layouts from the committed files and runs the sign-off command on each (configurations `signoff/ondatra_chest.toml` and `signoff/ondatra_chest_eco.toml`) and every own check below; about 70 minutes on 8 threads (67 in run signoff-10), most of it in the two sign-off runs. It fails unless both runs print SIGNOFF PASS. Give `SIGNOFF_FLAGS=--record` after a change that moves the recorded figures. |
| `make route-hold` | the routed layout with its hold repaired on the extracted wires, from which the frozen block's views and the ECO start |
| `make final`, `make eco-final` | the frozen block's and the ECO's DEF and merged GDS |
| `make views`, `make views-check` | the hand-off views of the ECO (`VIEWS_SOURCE=build/route_hold` for the frozen block), and their check against the layout |
| `make unit-census` | synthesized cells, flip-flops and area by unit beside the requirement's estimates |
| `make check-floorplan` | utilization, outline, macro row and orientation, room at the row's ends, keep-outs, pin edges, clock pin, layers and scan chains |
| `make census` | banned cells of the kit update and the SLVT share of the synthesized, routed and ECO netlists |
| `make hold-census` | hold buffers by class (scan link, tracker input, other input port, SRAM input and output, other) of the routed, hold-repaired and ECO layouts |
| `make clock-report`, `make clock-report-eco` | insertion, port-register skew, branch offsets and the slew at every clock pin, in both modes at SS, TT and FF |
| `make scan-shift`, `make scan-shift-eco` | a shift through all 16 scan chains of the routed and the ECO netlist |
| `make reset-four-state` | a four-state run in which no control output may be unknown after reset |
| `make assertions` | the bench's nine locked runs in the simulator with the RTL's assertions (equalizer and grid build) checked, which the sign-off command's bench build leaves out. A failed assertion, a bench error, a run that does not finish or a missing pass line fails it. |

Each own check has a `-bad` target that shows it failing on an input from tests/cases (the views
read-back fails with `'VIEWS_FF_LIBS=$(SLOW_LIBS)'`), and `make views-check-corner-bad` shows the views
check failing where a timing view is read with the other corner's constraints. `build/` holds every
result and is not committed.

## Tools

The project needs `signoff`, the installed sign-off command, which is the only judge of sign-off; a
design is signed off only when it prints SIGNOFF PASS. Synthesis, layout, simulation and the
equivalence check are done by installed tools named in the notes of [tools/](tools/README.rst), which
give their versions and which tool runs each step. The flow uses OpenROAD and OpenSTA for pictures and
checks, KLayout for the GDS, Verilator for the testbench, and `make`, `tclsh` and `python3`. Nothing is
downloaded.

# ondatra_chest

ondatra_chest is the uplink channel estimator and combiner of an NTN payload's baseband die, with
intra-slot Doppler-drift tracking. For each beam it turns up to four DMRS symbols into per-pilot
least-squares estimates, fits the phase drift of every fit group against the beam tracker's prior,
builds a channel grid in two SRAMs, and equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. One instance serves eight beams per 125 us slot. The block is
implemented flat on ASAP7 at 1.1 GHz, with ten `fakeram_256x128` macros.

![routed layout](runs/route-2.png)

The routed layout of run route-2 (280 x 193 um), drawn by `make picture-final`.

The design is described in the [specification](doc/plan.rst), its ports and registers in the
[interface description](doc/interface.rst), and the review of the plan in the
[design review](doc/design_review.rst). The runs are recorded in [runs/](runs/README.rst).

## Targets and results

Each figure names the run that made it; the runs are described in [runs/](runs/README.rst). The
block is not signed off: the last whole sign-off run (signoff-1) failed in DRC, LVS, crossings, clocks,
electrical and record, and the open items are listed in [signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| clk_core at SS, setup | 909 ps, slack >= 0 | +40.5 ps (func), +726.5 ps (shift) | route-2, sign-off timing check, commit 2bcd35a |
| hold at SS and FF | slack >= 0 | +5.5 ps (FF), +22.2 ps (SS) | route-2 |
| uncertainty, derates | 27 / 8 ps, 5% (10% on the SRAMs) | in both mode SDCs | sign-off sdc check, signoff-1 |
| port budgets | 410 / 455 / 590 ps, 40% | met; tracker registers 102 ps early at SS | route-2 |
| clock-pin slew at TT | 60 ps | 28.7 ps | route-2 |
| port-register skew | 30 ps | 19.2 ps (tracker registers listed apart) | route-2 |
| slot of eight beams | 137,500 cycles | 99,351 | bench `workload`, commit 463f004 |
| fit latency | 3,600 cycles | 2,914 | bench `workload` |
| equalizer latency | 17 cycles | 17 | bench `workload` |
| size | about 51,000 instances | 90,397 cells after synthesis | route-2 synthesis |
| outline | 1.45:1 at 52% | 280.04 x 193.32 um (1.449:1), 52% | route-2 floorplan |
| SLVT share | 28% of cells | 12.2% after synthesis | route-2 synthesis |
| static IR drop | 3% a rail | within the limit (pass) | signoff-1 |
| DRC, LVS | clean | fail: GDS merge does not match the DEF | signoff-1 |
| kit update ECO | 0 banned, <= 5% changed, targets met | 0 banned, 1.53% changed, +28.4 ps at SS (flow estimate, no sign-off yet) | eco-1 |

## Test command

```
signoff run signoff/ondatra_chest.toml --only lock,design,bench,mutants
```

This runs the nine testbench runs against the reference model and the mutation check. CI (`.ci/run`)
runs it, then the layout flow through placement (`make place`), the equivalence check of the placed
netlist against the RTL (`make equivalence`), `signoff run --early` on the placed layout
(`make early`), and the floorplan and scan check (`make check-floorplan`), each also on a known bad
input.

## Tools

The project needs `signoff`, the installed sign-off command, which is the only judge of sign-off; a
design is signed off only when it prints SIGNOFF PASS. Synthesis, layout, simulation and the
equivalence check are done by installed tools named in the notes of [tools/](tools/README.rst), which
also gives their versions. The tool notes there say which tool runs each step. The flow uses OpenROAD for pictures and checks, KLayout for the GDS,
Verilator for the testbench, and `make`, `tclsh` and `python3`. Nothing is downloaded.

## Status

Closed: the specification, the reference model, the whole RTL, the nine-run testbench (all pass,
coverage over 90% of lines and branches, mutants 27 of 30 overall and 19 of 20 in control logic), the
constraints of both modes, and the flow from synthesis through the clock tree, routing and GDS merge,
with setup, hold, clock and port checks of sign-off passing on the routed layout.

Open, with their figures in [signoff/pending](signoff/pending):

- The merged GDS does not match the routed DEF, so DRC and LVS fail (signoff-1).
- The RTL is not frozen yet, the kit update ECO has no sign-off configuration or run yet, and the
  hand-off views (LEF, Liberty, SPEF) are not written yet.
- The design has about 90,000 cells against the requirement's estimate of 51,000; the fit alone has
  about 40,000 (run place-1).
- The tracker ports' budget is not yet checked from the clock pin (review case S4).
- Global routing ends with 107 tracks over the adjusted capacity before detailed routing (route-2).

The project's own checks: `make scan-shift` (all 16 chains of the placed netlist), `make
reset-four-state` (no control output unknown after reset), `make census` (no banned cell, SLVT 9.1%),
`make clock-report` (insertion, port skew, branch offsets and clock slew at each corner and mode) and
`make check-floorplan`; each has a `-bad` target that shows it failing on an input from tests/cases.

# ondatra_chest

ondatra_chest is the uplink channel estimator and combiner of an NTN payload's baseband die, with
intra-slot Doppler-drift tracking. For each beam it turns up to four DMRS symbols into per-pilot
least-squares estimates, fits the phase drift of every fit group against the beam tracker's prior,
builds a channel grid in two SRAMs, and equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. One instance serves eight beams per 125 us slot. The block is
implemented flat on ASAP7 at 1.1 GHz, with ten `fakeram_256x128` macros.

![routed layout](runs/signoff-2.png)

The routed layout of run signoff-2 (280 x 193 um), drawn by `make picture-final`.

The design is described in the [specification](doc/plan.rst), its ports and registers in the
[interface description](doc/interface.rst), and the review of the plan in the
[design review](doc/design_review.rst). The runs are recorded in [runs/](runs/README.rst).

## Targets and results

Each figure names the run that made it; the runs are described in [runs/](runs/README.rst). The
sign-off command prints SIGNOFF PASS for the routed block (run signoff-3, a repeat of signoff-2 on
the same layout). The block is still not signed off as a whole: the kit update ECO has no sign-off
configuration or run yet, and the project's own open items stand in
[signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS | 909 ps, slack >= 0 | +36.0 ps (func), +726.2 ps (shift) | signoff-2 |
| hold at FF and SS | slack >= 0 | +6.1 ps (FF), +23.2 ps (SS) | signoff-2 |
| uncertainty, derates | 27 / 8 ps, 5% (10% on the SRAMs) | in both mode SDCs, sdc check passes | signoff-2 |
| port budgets | 410 / 455 / 590 ps, 40% | met from the mean arrival; tracker registers about 100 ps early, not yet checked from the clock pin | signoff-2, route-2 |
| clock-pin slew at TT | 60 ps | 25.8 ps | signoff-2 |
| port-register skew | 45 ps (plan: 30 ps) | 13.3 ps (58 tracker registers listed apart) | signoff-2 |
| slot of eight beams | 137,500 cycles | 99,351 | signoff-2, bench `workload` |
| fit latency | 3,600 cycles | 2,914 | signoff-2, bench `workload` |
| equalizer latency | 17 cycles | 17 | signoff-2, bench `workload` |
| size | about 51,000 instances | 90,387 cells after synthesis | signoff-2 |
| outline | 1.45:1 at 52% | 280.04 x 193.32 um (1.449:1), 52% at the floorplan, 57.9% routed | signoff-2 |
| SLVT share | 28% of cells | 9.1% of the routed cells | route-2, `make census` |
| static IR drop | 3% a rail, 5 mW a macro | 0.98% (fed over all M9 straps) | signoff-2 |
| DRC, LVS | clean | pass (DRC on a sample of windows) | signoff-2 |
| kit update ECO | 0 banned, <= 5% changed, targets met | 0 banned, 1.53% changed, +28.4 ps at SS by the flow's scaled extraction, no sign-off yet | eco-1 |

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
give their versions and which tool runs each step. The flow uses OpenROAD for pictures and checks,
KLayout for the GDS, Verilator for the testbench, and `make`, `tclsh` and `python3`. Nothing is
downloaded.

## Status

Closed: the specification, the reference model, the whole RTL, the nine-run testbench (all pass,
coverage over 90% of lines and branches, mutants 27 of 30 overall and 19 of 20 in control logic), the
constraints of both modes, and the flow from synthesis through the clock tree, routing and GDS merge;
the sign-off command prints SIGNOFF PASS for the routed block (signoff-3).

Open, with their figures in [signoff/pending](signoff/pending):

- The kit update ECO runs (eco-1) but has no sign-off configuration or run yet.
- The tracker ports' budget is not yet checked from the clock pin (review case S4): the early
  branch sits at about 229 ps of insertion.
- Global routing ends with 107 tracks over the adjusted capacity before detailed routing (route-2).
- The RTL is not frozen yet, `make signoff` does not exist yet, and the hand-off views (LEF,
  Liberty, SPEF) are not written.
- The design has about 90,000 cells against the requirement's estimate of 51,000; the fit alone has
  about 40,000 (run place-1).

The project's own checks: `make scan-shift` (all 16 chains of the placed netlist), `make
reset-four-state` (no control output unknown after reset), `make census` (no banned cell, SLVT 9.1%),
`make clock-report` (insertion, port skew, branch offsets and clock slew at each corner and mode) and
`make check-floorplan`; each has a `-bad` target that shows it failing on an input from tests/cases.

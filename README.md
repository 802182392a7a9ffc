# retx_slice

`retx_slice` is the transmit-side retransmission scheduler slice of a QUIC offload engine. It keeps a
record of every packet that the transmit builder sends on its connections, walks each decoded ACK
frame against those records, frees the payload buffers of acknowledged packets, reports acknowledged
and lost bytes to congestion control, keeps each connection's RTT, and hands the builder a rebuild
descriptor with a fresh packet number for every lost packet (RFC 9000 and RFC 9002). It is one flat
hardened block on ASAP7 with the seven-layer stack (M1 to M7), with a 900 MHz core clock, a 300 MHz
AHB-Lite fabric clock and twelve SRAM macros. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, and the integration notes are in `doc/integration.rst`.

![Placed layout at 32 connections](runs/010-placement-repair.png)

The picture is the placed design of run 010 (cells grey, SRAMs blue): the eight record banks in
facing pairs across the middle, the rebuild queue at the west edge, the ACK buffer at the east edge
and the connection-state SRAM in the south-east corner. No routed layout has finished at this
commit; `flow/route_picture.py` draws one from the GDS once it has.

**The design is not signed off.** The bench passes and placed timing is within its goal, but the
netlist is more than three times the planned size, setup after the clock tree misses by 78.5 ps,
and the first detailed route (run 015, capped for time) had not finished at this commit, so no
routed GDS, SPEF or full sign-off verdict is recorded here.

## Status

Figures come from the runs in `runs/` (table in `runs/README.rst`). "Not run" means that nothing
has measured the figure yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells (planned about 50,000) | CONNECTIONS 32 to 64, nearest 50,000 | 168,203 after synthesis at 32, 171,575 placed; 235,979 at 64 on the first RTL | 010 at 7526646; 002 |
| Macro area | at least 15,600 um2 | 15,601 um2 | 010 at 7526646 |
| Utilization of the scan-inserted netlist | 50% | 49.9% at the floorplan (cells 20,625 um2, macros 15,601 um2), 52% placed | 010 at 7526646 |
| Outline | 3:2 | die 335.34 x 223.56 um, core 331.0 x 219.2 um | 010 at 7526646 |
| Setup at SS with OCV, placed | WNS no worse than -55 ps | -5.9 ps (TNS -6.3 ps) after setup repair at placement | 010 at 7526646 (4 threads) |
| Setup at SS with OCV, after the tree | 0 ps at sign-off | -78.5 ps (TNS -52,349 ps) after setup and hold repair in the flow, both corners loaded; not signed off | 013 on the run-010 placement, scripts of cc5f8c8 |
| Hold at SS and FF | 0 ps | +9.8 ps after the tree and hold repair (4,902 hold buffers, margin 10 ps); not signed off | 013 |
| Global-route overflow | 0 | 0 (31 min at 8 threads, 2,037,052 um of wire) | 015 on the run-013 tree |
| Detailed routing | no violation | not completed: 126,265 violations after the first iteration of a run capped for time, second iteration running at this commit; 110,831 and 34,312 after the first two on the older placement | 015; 008 |
| SLVT share | at most 28% | 6.5% placed | 010 |
| Flops behind clock gates | at least 90% | 90.2% of 21,814 flops after the tree | 005 (own `cell_mix`) |
| Core-clock insertion, skew | 350 ps, 80 ps at SS | 338.9 ps and 54.2 ps with parasitics estimated from placement (own trunk, 22,996 sinks); 233.6 and 43.9 ps at FF | 013 (own `clock_tree` on the tree-stage database) |
| Static IR drop per rail | at most 3% | not run with `signoff` (no feed points in run 005); OpenROAD's figure at the floorplan of the first RTL is not trusted | 001 |
| Idle to full-load standard-cell power | at most 15% | not run: no routed netlist of the current RTL | |
| No shape on V7, M8, V8, M9 | none | none in the GDS of run 005 (own `gds_layers`) | 005 |
| Scan shift through every chain | all 17 | 17 chains, 21,814 flops (own `scan_shift`) | 005 |
| Control outputs known after reset | all | 40 control bits known (own `reset_known`) | 005 |
| One-range ACK (`bench_ack1_cycles`) | at most 10 cycles | 10 | CI bench at 4209fae |
| Four-range ACK over 64 packets (`bench_ack64_cycles`) | at most 40 cycles | 26 | CI bench at 4209fae |
| Records refused or stalled at one every two cycles (`bench_record_stall_cycles`) | 0 | 0 | CI bench at 4209fae |
| Bench on the RTL | every run passes | 9 of 9 runs, 13 of 13 items | `make function` at e8f96a0 |
| Line and branch coverage | at least 90% | 99.1% lines (2,062 of 2,080), 96.7% branches (839 of 868) | `make function` at e8f96a0 |
| Mutants caught | at least 85% | 26 of 30 (86.7%, 15 of 20 control), four survivors explained under item 8 below | `make function` at e8f96a0 |
| Protocol models | no error | both pass, seven broken variants fail | 218e69f |
| `signoff run --early` on the placed database | PARTIAL with no failure | PARTIAL: placement, exceptions, constrained and sdc passed (96,608 timed endpoints) | 010 at 7526646 |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL, 12 checks passed, on the run-005 database finished without detailed routing | 005 |

The slice is one flat level, so the flat timing check across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models; RTL of every unit with
all twelve macros; the self-checking bench, which passes every run with its three figures within
their goals; coverage; constraints for `func` and `shift`; the seven-layer trim script; synthesis,
scan swap and stitching; the floorplan, macro, pin and grid scripts; placement with setup repair,
within the placed-timing goal (run 010); mutants (26 of 30); the clock-tree, routing, finishing
and view scripts; the project's own sign-off scripts; and the CI layout check.

Open, in order:

1. Routing. Global routing of the run-013 tree had no overflow (run 015). Detailed routing,
   capped to two iterations so that a first full sign-off verdict fits in a session, left
   126,265 violations after its first iteration (24.5 min, 28.2 GB at 14 threads), most of them
   end-of-line keep-outs on M2 and corner spacing on M3; the second was running at this commit.
   No routed GDS, SPEF, DRC count, drop figure, power ratio or hand-off view is recorded yet, and
   every check that the full run of 005 could not judge stays in `signoff/pending`.
2. Timing after the tree. Run 013 ends the tree stage at -78.5 ps (TNS -52,349 ps) with hold
   repaired. Every worst endpoint is the enable of a clock-gate copy (the intake's per-connection
   `u_slot_gate` and `u_next_pn_gate`, the walker's `u_job_gate` and `u_report_gate`): a gate's
   clock pin stands one leaf stage, about 100 ps at SS, ahead of the flops that launch its
   enable, and the placement repair saw ideal clocks, so it never budgeted for that stage. The
   next placement should see that stage, or the enables need a register of their own. The flow
   SDC now times `scan_en` at nine core periods (the shift clock's stand-in), which no sign-off
   mode times at the core period.
3. Clock tree. The own trunk meets 350/80 ps on placement parasitics (338.9 and 54.2 ps at SS,
   run 013), with 11 ps of margin on insertion that must hold after routing.
4. Size. The netlist has 168,203 cells after synthesis at the lowest legal connection count
   (32), against the planned 50,000; the split lookup select of run 010 added about 13,000.
5. Throughput of the loss detector. One serial engine needs about 14 cycles per ACK frame, so ACK
   frames faster than that queue in the ACK buffer. The sustained workload sends one frame every
   16 to 32 cycles; the rate that the design review names for its ACK test (one every two
   cycles) is not sustained.
6. PTO order. Arming is lazy and round-robin from the last connection armed, and an expiry can
   run between two arming jobs. A scratch run of the bench (connection 3 armed ahead of the
   `first_arming_order` case) saw two deadlines due together served as connection 5 then 1,
   against the interface's lowest-first rule. The case is not in the bench, because every run
   must pass for the mutation check to run; it is a miss of the design.
7. Bench and RTL weaknesses found by probes and reading, not by a failing listed run: the
   `workload` run fails with seed 5, a fault of the bench (during its fill of connection 30 it
   takes a descriptor of that connection while it holds four newly numbered packets of the same
   connection that it has not handed in, against the builder's contract, and then reports the
   correct rebuilt number as falling); assertions in the intake (slot invariants) and the walker fire at
   time 0 under random initial values, because they are gated by the registered reset; a connection marked as
   stalled when descriptor room drops between the housekeeping pick and its read is only
   released by a later walker free; housekeeping decides a quiet retire from a row read before
   its mark is granted. The `rebuild` run with seed 2, listed here before as a bench race, was
   a fault of the renumberer (its fill count took the difference of the wrapped pointers at one
   bit wider than the pointers, so the queue read as full once its entries straddled entry 511
   and lost records at a connection's base were not queued). The fill count is fixed and the
   run with seed 2 is now in the bench; a directed case that holds the builder while the queue
   wraps does not exist yet.
8. Mutants: 26 of 30 caught. Mutant 15 (bit 2 of the loss detector's `arm_last` inverted at
   its register input, so round-robin arming starts from the wrong connection) had been caught
   before the renumberer fix only through the renumberer fault. The `window` run now arms
   connections 1 and 5 in three more rounds, each while an ACK frame of connection 10 is being
   evaluated one cycle later than in the round before, and expects their PTO losses lowest
   first; rounds 1 and 2 catch the mutant, so its detection depends on the cycle on which the
   arming pick falls. Survivor 26 is equivalent (a 4-bit sum compared with 3 does not depend on
   bit 1). Survivors 2, 3 and 23 change no port behaviour that the bench could reach: a second
   expiry candidate more than two below the largest, a pointer array that never holds 32
   entries, and a connection looked up again only while its oldest record is still unread.
9. RTL freeze is not declared: the PTO-order miss (item 6) needs an RTL change, and the gate
   enables of item 2 may need one. The renumberer fill count was fixed at 8d2e53a, after the
   netlist that run 015 routes, so that route and its sign-off stand for the RTL of 7526646.
   `runs/signoff.csv` has no recorded row.

## Required tools

`signoff` (the project's sign-off command, version 1.6d) judges everything; only SIGNOFF PASS is
signed off. The flow uses OpenROAD-flow-scripts with the installed ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog (the reset check), KLayout's Python module (the
GDS layer check) and, for the models, `rumur` (Debian package).

## Commands

The test command, which `.ci/run` calls after installing what it uses:

    make ci

It runs `signoff run signoff/retx_slice.toml --only lock,design,bench,coverage,mutants`, the flow
through placement on the trimmed platform (`make place`, which ends with setup repair),
`signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`.
`FLOW_THREADS` (default 8) sets every thread count of the flow, since runs repeat exactly only
at a fixed one. From a clean clone it takes about an hour, inside the
180-minute bound but not the 20 minutes aimed at. `make signoff` builds the clock tree, routing,
GDS and SPEF, runs the full `signoff run` and then the project's own checks (`doc/signoff.rst`),
and fails if any of them fails. Other targets: `make bench`, `make function`, `make model` (Murphi
models, outside CI), `make synth`, `make floorplan`, `make place`, `make place-report`, `make cts`,
`make grt`, `make route`, `make finish`, `make views`, `make drop`, `make bumps`, `make picture`,
`make route-picture`.

<!-- ======================================================================= -->
<!-- README.md : planigale-mdp market-data publisher                          -->
<!-- ======================================================================= -->

# planigale-mdp

planigale-mdp is an exchange market-data publisher on one Lattice
LFE5U-85F (speed grade 8, CABGA756). Three matching-engine links bring 32-byte
price-level records over four 600 Mb/s LVDS lanes each. Every channel checks
its records against a shadow book of 256 instruments with 16 levels a side,
FAST-encodes the accepted updates and sends them as UDP multicast datagrams on
identical A and B gigabit ports. A snapshot publisher walks the three books on
a fourth A/B pair, and a management port gives register access, counters,
the reject log and the resync path.

## 1. Documents

The design is described by the documents below.

| Document | Content |
|---|---|
| doc/specification.rst | record, link, validator, FAST, frames, management protocol, resets |
| doc/interface.rst | ports, internal interfaces, collisions, registers |
| doc/pinout.rst | pin and bank plan, bank 4 switching budget, pin check |
| doc/clocking.rst | clocks, PLLs, crossings with their bounds, resets |
| doc/budgets.rst | link, RGMII, back channel, A/B skew, 1 us latency, feed rate |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/models.rst | Murphi models of the replay protocol and validator pipeline |
| templates/mdp_templates.xml | the FAST template file |

## 2. Layout

The repository is laid out as below.

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL: link, validator, feed, tx, mgmt, top |
| sim/ecp5/ | the project's own behavioural models of the ECP5 primitives |
| constraints/ | the LPF |
| mdp/ | Python reference model, member-side decoder and stimulus engine |
| tb/ | Verilator testbenches, one folder per unit and tb/top |
| tests/ | pytest tests, generated cases (tests/cases) and the mutation table |
| models/ | Murphi models, run by `make model` |
| flow/, scripts/ | flow scripts, pin check, mutation runner, report scripts |
| runs/ | short records of the runs that decided something |

## 3. Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the pin check, pytest, lint, the unit testbenches, the short
top-level testbench, synthesis of the whole design, place, route and pack of
the pass-through image, and the planted-fault table, in about 11 minutes on
a clean clone of this machine. The tools are those of
the machine image (Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13, Python 3.11), and `.ci/run` installs the
Python packages of requirements-ci.txt.

Outside CI, `make model` runs the Murphi models with rumur (Debian package),
and `make release` rebuilds every full-size result from committed files.
A build/ folder may be a link to a cache folder, and each long stage is
redone only when the content of its inputs changes.

## 4. Status

The figures below come from the runs named in each row, on the RTL of the
commit given there or of later commits that did not touch the unit. Only the
checks listed in section 3 run in CI; the others are the commands named in
the Run column.

### 4.1 Met

The items below are met.

| Item | Figure | Run |
|---|---|---|
| Pin, bank and clock plan | 2,243 checks of the LPF, device options and documents against the Trellis package database pass; each of 10 bad inputs fails | `scripts/check_pins.py`, tests/test_check_pins.py |
| Pass-through image | every clock met on seeds 1 to 3, core_clk 101.75 MHz on seed 1, no hold violation, every crossing within its bound, packed; seed 4 misses core_clk at 86.04 MHz, so the sign-off rule (committed seed and one other) is met with a placement-dependent margin | `make pnr-pass`, RTL of commit 7a65c2a, runs/pass-through-image; CI places, routes and packs it again on seed 1 without an allow-fail option |
| Clock-domain crossings | every crossing of the clock plan found and within its bound on seed 1 of the pass-through image | `scripts/crossing_check.py` in `make pnr-pass` |
| Link receiver alone | word clock 211 to 226 MHz (target 200), core clock 159 to 183 MHz (target 120), seeds 1 to 4 | `make -C tb/link timing` |
| Feed pair alone | core 137.7 MHz (120), tx 175.0 MHz (167), seeds 1 and 2 | tb/tx/ooc.sh |
| Encoder, snapshot publisher, pass-through alone | 130.9, 130.4 and 134.4 MHz (120) | tb/feed/synth.sh |
| Validator alone | 122.94 MHz on seed 1 (target 120 MHz), slack +0.199 ns | nextpnr out of context, runs/validator-ooc |
| Feed rate | 4.001, 4.000 and 4.001 M updates/s per channel carried | `make -C tb/top long`, long_rate |
| Link rate | 9.376 M records/s over a burst longer than the FIFO | `make -C tb/top long`, long_link_burst |
| 1 us bound | worst 599.1 ns on an idle port, full image; 531.5 ns for R1 | `make -C tb/top test` |
| A/B start skew | 0.0 ns at the pins in every run (bound 16 ns) | `make -C tb/top test` |
| Replay protocol and validator pipeline | no error; 11 broken-rule variants each fail | `make model`, runs/model |
| Reference model, decoder, stimulus engine | 340 tests pass, decoded books equal the stimulus engine's after every datagram | `python3 -m pytest tests` |
| Planted faults | 5 of 5 rows caught, one in the constraints and one in the device options | `scripts/mutation.py run`, runs/mutation |
| Line coverage | 94.5 % of the RTL's lines over both images | `make -C tb/top coverage` (outside CI) |

### 4.2 Open

The items below are open.

| Item | Best figure | What limits it |
|---|---|---|
| Validator alone on four seeds | 122.94 MHz on seed 1 only; an earlier version reached 127 MHz on seeds 1 and 3 and about 100 MHz on seed 2 | routing, 6.1 ns of the 8.1 ns worst path, from the 32-bit price compare through the reason priority; the two later flip-flop reductions have not been timed alone |
| Full image placed and routed | not placed: 75 % of the logic cells and 72 % of the flip-flops; the heap placer finds no legal place for some flip-flops and the static placer did not finish legalising in over an hour | validator size (about 11,600 LUT positions and 13,700 flip-flops each against 5,500 LUTs estimated); runs/full-image lists the attempts and the next reductions |
| Full image signed off on four seeds | not run | the full image does not yet place |
| Netlist smoke test and four-state run | pass-through image: smoke test passes on the gate netlist (three probe-based checks left out), four-state run shows no unknown control output in 21 us; full image: smoke build not finished in an hour, four-state run does not compile in Icarus | release checks outside CI (tb/netlist); Icarus 13 does not accept three constructs of the validator |
| Trade entries and their template | not started | planned as a later addition to the validator and encoder |


## 5. Known issues

Each entry below is a missed target, a failing test, a part not yet built or
a weakness found by a probe or by reading the design.

1. The full image has not been placed and routed. Eight attempts with the
   static and heap placers on three netlists failed in legalisation at 75 %
   of the logic cells and 72 % to 76 % of the flip-flops, and two on a
   fourth had not finished after 30 minutes (runs/full-image),
   so no timing, hold or crossing figure exists for it and its sign-off on
   four seeds is open. The validators are the cause. One reduction, a single
   snapshot capture register in the publisher, is made (56,616 flip-flops,
   68 %), and the record names two more (shared or streamed host staging,
   RAM output registers inside the block RAMs).
2. The validator alone meets 120 MHz out of context on one seed only
   (122.94 MHz, seed 1); an earlier version gave about 100 MHz on another
   seed, and the two flip-flop reductions made after that run have passed the
   unit and top-level tests but have not been timed alone.
3. The pass-through image misses core_clk on seed 4 (86.04 MHz, slack
   -0.512 ns) while seeds 1 to 3 pass; its worst core paths are in the
   management port's request engine, and the margin depends on placement.
4. The resources are above the customer's estimates, which are not targets:
   one validator uses about 11,600 LUT4 against 5,500, the management port
   5,638 against 3,000 (pass-through run, seed 1), and one link receiver
   about 1,600 LUT positions against 1,500. The feed buffers take all 9 EBRs
   of the encoder-and-packer line and the MAC line uses none of its 16.
5. Hold is checked by nextpnr only as violations; it prints no hold margin,
   and paths between unrelated clocks are not checked for hold.
6. The crossing check compares maximum routed delay only. The descriptor RAM
   and the reply length RAM are distributed RAMs read in the other clock
   domain, which the routed report cannot show as register paths; their
   bounds hold by design (written a full synchronizer delay before the count
   that publishes them) and are not measured.
7. The simultaneous-switching budget of bank 4, the link data eye and the
   RGMII budgets rest on figures marked as assumed in the Interface Budgets;
   the link eye margin is 217 ps of the 1.667 ns unit interval.
8. The Murphi link model needs two rules (fast drop while no epoch is open,
   and a drain test that waits out the synchronizer) that the RTL does not
   follow. The RTL relies instead on its write side (a fault token waits for
   a free slot, and a record that finds the FIFO full is a framing fault),
   which the model leaves out. No RTL test drives the FIFO full behind a
   closed core.
9. Start of day publishes nothing, so a member that holds an instrument as
   good keeps its old rows until the snapshot feed shows the cleared book.
10. A transmit reset cuts the frame in progress without TX_ER, leaving a bad
   FCS; the datagram is then sent again whole.
11. The snapshot walk runs only after the host sets snapshot enable, whose
    reset value is 0.
12. In the top-level testbench the word-domain and transmit resets are asked
    for by management frames and land about 1.5 us after the point a case
    names; metastability is modelled only as a random one-cycle delay in the
    link receiver's synchronizers.
13. Not tested: the 2^20-cycle PHY reset hold, request drops on a full
    management receive buffer, the snapshot walk's start before the host
    enables it, and the items listed as planned in the Design Review.
14. The netlist smoke test and the four-state run are release checks outside
    CI. On the pass-through image both pass (tb/netlist). The smoke test
    leaves out the record-delivery, FIFO-count and entry-during-reset checks,
    whose probes the flattened netlist cannot supply. The full image's smoke
    build did not finish in an hour, and its four-state run does not compile
    in Icarus 13 because of three constructs in the validator, so `make
    release` fails at that step.
15. Trade entries and their template are not started.


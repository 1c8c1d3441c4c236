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
| doc/floorplan.rst | block RAM rows of the validators, how the floorplan is applied |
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
the pass-through image, and the planted-fault table, in about 5 to 11 minutes on
a clean clone of this machine when it is otherwise idle, and in 14 to 18
minutes with eight place-and-route runs beside it. The tools are those of
the machine image (Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13, Python 3.11), and `.ci/run` installs the
Python packages of requirements-ci.txt.

Outside CI, `make model` runs the Murphi models with rumur (Debian package),
and `make release` rebuilds every full-size result from committed files:
the four seeds, the long runs, coverage, the netlist smoke test and the
four-state run side by side, then the pack and one summary in
build/flow/release/summary.rst that fails on any missing or missed figure
(runs/README.rst, section 5).
`make pnr-validator`, `make pnr-pass` and `make pnr-full-signoff` place and
route the validator alone, the pass-through image and the full image on
seeds 1 to 4 side by side; the full image is placed with
`flow/floorplan.py`, which gives each validator's block RAMs a row of
their own, and the pass-through image with `flow/pass_floorplan.py`, which
binds each of its block RAMs to a site (doc/floorplan.rst).
A build/ folder may be a link to a cache folder, and each long stage is
redone only when the content of its inputs changes.

## 4. Status

The figures below come from the runs named in each row, on the RTL of the
commit given there or of later commits that did not touch the unit. The
current RTL is that of commit 26e3b60 with one later change, the
descriptor flush of the feed pairs (feed_reader, feed_packer) and the
simulation-only synchronizer models, which has not been placed and routed
in the full image. The other commits after 26e3b60 change documents, run
records and test scripts only. Only the checks listed in
section 3 run in CI; the others are the commands named in the Run column.

### 4.1 Met

The items below are met.

| Item | Figure | Run |
|---|---|---|
| Pin, bank and clock plan | 2,243 checks of the LPF, device options and documents against the Trellis package database pass; each of 10 bad inputs fails | `scripts/check_pins.py`, tests/test_check_pins.py |
| Pass-through image | every clock met on seeds 1 to 4, core_clk 102.62 to 113.57 MHz (113.57 MHz on seed 1), no hold violation, every crossing within its bound, packed | `make pnr-pass`, RTL of commit 80008fd, runs/pass-through-image; CI places, routes and packs it again on seed 1 without an allow-fail option |
| Clock-domain crossings | every crossing of the clock plan found and within its bound on seed 1 of the pass-through image and on the routed full image | `scripts/crossing_check.py` in `make pnr-pass`; runs/full-image |
| Full image signed off | `make pnr-full-signoff` on seeds 1 to 4 without an allow-fail option meets the rule (the committed seed 1 and at least one other) on the current RTL, commit 26e3b60: seeds 1 and 4 meet every clock (core_clk 96.59 and 93.02 MHz, tx_clk 128.07 and 138.10 MHz, link word clocks 155.96 to 182.75 MHz, mgmt_rx_clk 180.18 and 186.05 MHz), no hold violation, every crossing within its bound, seed 1 packed (1,460,293 bytes, not loaded into a device); 49,798 LUT4 (59.5 %), 40,611 flip-flops, 122 EBRs. Earlier commits e39e705, 8d47e67 and a5a08d7 passed with three seeds each | work trees of the commits named, runs/full-image sections 13 to 16 |
| Link receiver alone | word clock 211 to 226 MHz (target 200), core clock 159 to 183 MHz (target 120), seeds 1 to 4 | `make -C tb/link timing`, before commit 8d47e67 |
| Feed pair alone | seeds 2 to 4: core 134.63, 132.38 and 129.57 MHz (120), tx 188.04, 176.96 and 171.61 MHz (167) | tb/tx/ooc.sh, RTL of the descriptor flush commit (seed 1 under 4.2) |
| Encoder, snapshot publisher, pass-through alone | 130.9, 130.4 and 134.4 MHz (120) | tb/feed/synth.sh, before commit 07ed823 |
| Validator alone | 123.76, 125.27, 121.07 and 121.62 MHz on seeds 1 to 4 (target 120 MHz), so every seed passes | `make pnr-validator`, RTL of commit 86dafe9, runs/validator-ooc section 10 |
| Management port alone | core_clk 127.78 to 140.35 MHz (target 120), tx_clk 181.62 to 190.44 MHz (167), mgmt_rx_clk 186.99 to 193.87 MHz, seeds 1 to 4 | tb/mgmt/ooc.sh, RTL of commit 80008fd |
| Netlist smoke test and four-state run | both images: the gate netlist passes its smoke case (full image: random_small, 635.8 us simulated, latency 590.0 ns, A/B skew 0 ns; RTL of 26e3b60), and the four-state run shows no unknown control output in 21 us (RTL of 26e3b60, after it found two faults on 005eb07); a planted X and a forced netlist fault each fail | tb/netlist, as listed in tb/netlist/README.rst (release checks outside CI) |
| Feed rate | 4.0006, 4.0007 and 4.0003 M records/s offered per channel (bound 4 M, no window), 20,000 of 20,000 records published as updates on every channel, longest datagram wait 627.2 ns; link clocks at or above nominal | `make -C tb/top long`, long_rate, RTL of commit a0d8489 |
| Link rate | 9.3764, 9.3768 and 9.3756 M records/s over a burst longer than the FIFO (bound 9.375 M, no window), link clocks at or above nominal | `make -C tb/top long`, long_link_burst, same run as the feed rate |
| 1 us bound | worst 605.2 ns over the 29 top-level cases (r10_full_side_cross) and 622.9 ns over 10,348 samples of long_random, full image; 553.0 ns for R1 | `make -C tb/top test` and `make -C tb/top long`, RTL of commit a5a08d7 (doc/budgets.rst) |
| A/B start skew | 0.0 ns at the pins in every run (bound 16 ns) | `make -C tb/top test` |
| Replay protocol and validator pipeline | no error; 12 broken-rule variants each fail | `MODEL_THREADS=3 make model`, runs/model |
| Reference model, decoder, stimulus engine | 346 tests pass, decoded books equal the stimulus engine's after every datagram | `python3 -m pytest tests` |
| Planted faults | 5 of 5 rows caught, one in the constraints and one in the device options; the validator unit test catches 25 of 25 of its own | `scripts/mutation.py run`, runs/mutation; `make -C tb/validator mutants` (outside CI) |
| Line coverage | 95.0 % of the RTL's lines over both images (2,551 of 2,685), bound 90 % | `make -C tb/top coverage` (outside CI), RTL of commit 26e3b60 |

### 4.2 Open

The items below are open.

| Item | Best figure | What limits it |
|---|---|---|
| Full image timing on every seed | commit 26e3b60: seed 2 misses link0_word_clk (127.03 MHz of 150.01, -1.206 ns) and seed 3 misses tx_clk (116.81 MHz of 125, -0.561 ns) | long routes inside one unit: a link framer spread over about 20 tiles, and a MAC's tail-stage register placed with its byte select instead of beside its CRC logic; runs/full-image section 16 |
| Trade entries and their template | not started | planned as a later addition to the validator and encoder |
| Feed pair alone on seed 1 | tx_clk 166.75 MHz of 167 (-0.009 ns), core_clk 129.95 MHz | a feed buffer EBR output (4.26 ns clock-to-output) routed 1.73 ns to the reader's bank register; the RTL before the descriptor flush change gave 167.93 MHz on the same path type (known issue 24) |


## 5. Known issues

Each entry below is a missed target, a failing test, a part not yet built or
a weakness found by a probe or by reading the design.

1. The full image meets the sign-off rule on the current RTL (commit
   26e3b60, seeds 1 and 4 pass) but not on every seed: seed 2 misses
   link0_word_clk by 1.206 ns and seed 3 misses tx_clk by 0.561 ns, and
   seed 1 passes tx_clk by only 0.192 ns. Commits e39e705, 8d47e67 and
   a5a08d7 passed with three seeds each and 9a32dd8 failed. A link framer
   path has failed on one seed in each of the last four runs, each time a
   different path of the same unit, and the MAC tail stage of a5a08d7 did
   not shorten the tx_clk wire because the placer put the new register
   beside the byte select. `make release` has not been run as one command;
   its parts (the sign-off, the netlist smoke test and the four-state run)
   were run one by one on 26e3b60. The image routes only with
   `flow/floorplan.py`, which fixes each validator's 32 block RAMs to one
   RAM row (tile rows 82, 46 and 22); without it router2 stalled at 24,000
   to 53,000 overused wires and router1 had 58,450 arcs unrouted after an
   hour. The heap placer finds no legal place for some flip-flops, so only
   the static placer is used. A seed takes 58 to 129 minutes with four or
   more side by side (runs/full-image).
2. The validator alone meets 120 MHz on every seed by only 0.073 to
   0.350 ns; its worst path on three seeds is a row RAM output through the
   work row's source select, 4.64 ns of it the RAM's clock-to-output and
   three LUTs.
3. The worst paths of the routed full image are mostly routing between
   units that the floorplan puts far apart. On commit 9a32dd8 they were
   10.29 of 11.22 ns on seed 1 (core_clk, staging bus), 7.98 of 9.10 ns
   on seed 3 (tx_clk, MAC enable to reader) and 8.47 of 10.31 ns on seed 4
   (core_clk, snapshot read); the later commits register each of them. Two
   core paths have no register added: a validator's decision
   (above-neighbour price through the order rule to the accept or reject
   flag, 9.72 to 10.75 ns, 12 to 13 levels, about 8 ns of routing, on
   every seed of 26e3b60) and a host write's stream from its index through
   the staging occupied flags to the work-row top (10.43 ns, 8.67 ns of
   routing, seed 1 of 8d47e67).
4. The resources are above the customer's estimates, which are not targets:
   the three validators take 25,438 logic cells and 96 EBRs against 16,500
   LUTs and 90 EBRs (each has its own 2,048-bit capture register, whose
   32-to-1 read select alone is about 1,700 LUT4), the management port
   3,810 against 3,000, and the full image 49,873 against 44,400 (routed
   full image, seed 2). The feed buffers take all 9 EBRs of the
   encoder-and-packer line and the MAC line uses none of its 16.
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
8. The link Murphi model follows the link receiver: the write side holds a
   fault token until a slot is free and turns a record that finds the FIFO
   full into a framing fault, and the core drains on the synchronized count
   with no fast drop. It passes with two injected faults and every property,
   and with three faults without the liveness property, because three faults
   with liveness do not finish within 300 s on three threads. It leaves out
   the write side's lag in seeing the read count and the eight-beat token
   write (Protocol Models, section 2.5). The validator pipeline model takes
   266 s of its 300 s limit on three threads with the host loaded. The credit counts the records
   in the FIFO twice (in the occupancy and in an acknowledged sequence that
   has not moved), so behind a held validator the engine stops with about
   87 of the 128 slots in use (link unit test crc_idle_full_window). The
   full-rate burst is not affected. A fault token that a word-domain reset
   overtakes is read by a closed core and not counted as a fault
   (word_reset_after_two_commits). The FIFO-full case is driven in the link
   unit test and in the top-level run fifo_overrun.
9. The start-of-day entry and the snapshot restart mark (validator event
   queue, snapshot publisher) came after the signed-off RTL of commit
   26e3b60. Lint, the unit and top-level testbenches and a Yosys synthesis
   of the snapshot publisher alone were run on them; the full image was not
   synthesized, placed or routed again.
10. A transmit reset cuts the frame in progress without TX_ER, leaving a bad
   FCS; the datagram is then sent again whole.
11. The snapshot walk runs only after the host sets snapshot enable, whose
    reset value is 0.
12. In the top-level testbench the word-domain and transmit resets are asked
    for by management frames and land about 1.5 us after the point a case
    names. Metastability is modelled only as a late bit: every crossing
    synchronizer except the reset synchronizers takes a bit that changed
    since its last edge late at random (LINK_CDC_JITTER and CDC_JITTER). After
    a stopped destination clock this model can mix a count that moved
    several steps, which a device would not do, and the short set passes
    with it.
13. Not tested: the 2^20-cycle PHY reset hold, request drops on a full
    management receive buffer, and the items listed as planned in the Design
    Review.
14. The netlist smoke test and the four-state run are release checks outside
    CI, run on one short case per image. The netlist keeps no rec_valid or
    rec_ready, so record delivery on the full netlist is checked through the
    validator's first pipeline stage, one cycle late, and not for records
    taken during a channel reset; the FIFO-count and entry-during-reset
    checks are left out on both netlists. The four-state run compiles the
    RTL in Icarus 13 only after the rewrites of tb/netlist/icarus_sources.py,
    and parts of the register bank and the validator are written in the
    forms Icarus accepts.
15. Trade entries and their template are not started.
16. A host write's two row writes (cycles 25 and 41) cannot be seen at the
    validator's ports; the unit test shows only that both rows have landed
    by the first slot after the write. Forwarding from a write of any age
    instead of the slot directly before would differ only after a start of
    day or a reset, which two unit tests cover.

17. The transmit unit's planted-fault run (`tb/tx/run_faults.py`, outside
    CI) catches all 54 of its rows (run on the RTL of the descriptor flush
    change). The row that clears the descriptor write count on a channel
    reset was missed while the reader loaded its retire count with the write
    count on a flush, which also moved the retire count by several Gray bits
    at once. The flush now retires the queue one descriptor at a time, and
    the row is caught by no_old_datagram_resent (the reader sends stale
    descriptors again) and by gray_step (the clear moves three bits in one
    core cycle). In the top-level testbench the same fault, built by hand
    from a copy of the RTL, trips the Gray-count assertion on
    pass_core_reset (pairs 0 to 2 moved from 0011 to 0000 in one core cycle)
    and then the reader's pointer assertion. The one-bit-step assertion does
    not see a clear from a count whose Gray code is one bit from zero (3 to
    0 on pass_channel_reset), which the reader's pointer assertion catches
    for the feed pairs only. Three rows had stopped matching the RTL text
    and were brought back in line, so the table was not whole before commit
    e39e705.
18. The routed timing of the full image changes from seed to seed by up to
    15 MHz on core_clk and 30 MHz on tx_clk with the same netlist (commit
    9a32dd8, runs/full-image section 12), because
    the worst paths are long routes whose length depends on where the
    placer puts units that the floorplan leaves free.
19. A start of day that begins inside an engine message closes that
    message's open datagram with its own entry, so the message goes out in
    two datagrams. The host is expected to send it before trading, with the
    engine quiet. The datagrams closed by records that wait out a start of
    day are not held to the 1 us bound, and the top-level latency check
    leaves out the 24 records of start_of_day_books that wait.
20. The validator queues the start-of-day event without looking at the
    event queue's fill. The start of day begins only in a slot that issue
    allowed, so the queue then holds at most 13 of its 16 events and the
    pipeline is empty; this is argued from the RTL and has no assertion.
21. The top-level walk-order check lets an instrument be missing when its
    channel was in reset between the snapshot frames on either side of it,
    or up to 20 us before the earlier one, so a wrongly skipped instrument
    close to a channel reset would pass.
22. `scripts/hierarchy_report.py` assigns each placed cell to a hierarchy
    by its name, which Yosys derives from a net next to the cell, so a cell
    can carry the name of a neighbouring unit. In seed 1 of the commit
    9a32dd8 sign-off (runs/full-image section 12), 1,459 of the 32,341
    flip-flops whose source file Yosys kept are named after another unit
    (489 of link_core and 338 of mgmt_regs counted as validator, 384 of
    the feed pairs' count_snapshot counted as management), the other 7,966
    flip-flops and the LUT4 cannot be checked this way, and 1,590 LUT4 of
    carry chains renamed by nextpnr are counted as other. The growth check
    of the validator and encoder compares two images counted the same way.
23. A release stage is redone when its input files change, but not when a
    tool (Yosys, nextpnr, Verilator, Icarus) is upgraded; the stamps then
    have to be removed by hand.
24. The feed pair alone misses its 167 MHz tx_clk margin target on seed 1 by
    0.009 ns (166.75 MHz) after the descriptor flush change. The path is a
    feed buffer EBR output to the reader's bank register, which the change
    does not touch. Seeds 2 to 4 pass (188.04, 176.96 and 171.61 MHz), and
    the RTL before the change gave 167.93 and 172.27 MHz on seeds 1 and 2 on
    this machine. The full image has not been placed and routed with the
    change.
25. A count cleared by a reset together with the synchronizer that captures
    it (record FIFO, management receive and reply counts) relies on both
    resets arriving before the next destination edge can use a mixed value.
    The reset paths have no routed bound, so this is held by design and not
    measured. A descriptor closed in the last core cycle before a channel
    reset reaches the reader after the flush request. The reader retires it
    while the request is still high, and otherwise sends it whole before
    the packer leaves the flush; no test places a close at that cycle.

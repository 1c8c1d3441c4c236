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
| flow/, scripts/ | flow helpers, pin check, mutation runner, report scripts |
| runs/ | short records of the runs that decided something |

## 3. Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the pin check, pytest, lint, the unit testbenches, the short
top-level testbench, synthesis of the whole design, place, route and pack of
the pass-through image, and the planted-fault table. The tools are those of
the machine image (Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13, Python 3.11), and `.ci/run` installs the
Python packages of requirements-ci.txt.

Outside CI, `make model` runs the Murphi models with rumur (Debian package),
and `make release` rebuilds every full-size result from committed files.
A build/ folder may be a link to a cache folder, and each long stage is
redone only when the content of its inputs changes.

## 4. Status

STATUS_PLACEHOLDER

## 5. Known issues

KNOWN_ISSUES_PLACEHOLDER

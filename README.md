# Calaisa-RMU

Calaisa-RMU is the message reassembly and match unit of an HPC network
adapter. The adapter stripes each large message over its eight 200G ports
(rails). Each of eight hardened rail partitions (`rmu_rail`) takes 128-bit
fragment descriptors from its port over valid/credit, crosses them into the
1.0 GHz core clock, and looks each fragment up at the message bank that owns
its message. The top level (`rmu_top`) holds the crossbar, eight message
banks with their message-state and completion-bitmap regfiles, the
posted-receive matcher with its four-way tag compare and per-peer epoch
counters, the completion output and an AXI4-Lite register block. Each placed
fragment returns to its rail as a 32-bit placement command for the port's DMA
writer. The design is built in ASAP7 with 21 SRAM macros.

![Placed top level](runs/rmu_top_placed.png)

*The placed top level (run top-02): eight partitions along the south edge,
the bank cluster's sixteen regfiles above partitions 2 to 5 and the match
unit's five macros above partitions 6 and 7.*

## Targets and results

Figures are from commit `FIGURES_COMMIT` unless a row names another run. Timing
is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty;
placement-stage figures use ideal clocks.

TARGETS_TABLE

## Status

STATUS_TEXT

## Using the repository

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: sign-off of lock, design, bench and mutants, the partition flow through global placement with its checks, early sign-off of both levels, and the floorplan check and its self-test |
| `make model` | the two Murphi protocol models and their fault runs (needs `rumur`) |
| `make rail-place`, `make rail-abstract` | the partition through detailed placement, and its LEF and Liberty views |
| `make top-synth`, `make top-place` | the top level through synthesis and through detailed placement |
| `python3 scripts/design_json.py` | rewrites `designs/*.json` from the RTL folders |

Tools: the machine's `signoff` command (the project's sign-off; only its
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
read in place. `rumur` from Debian's packages runs the protocol models.
`build/` holds every generated file and starts empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `rmu_pkg.sv`, `common/` (clock gate, clock mux and synchronizer wrappers), `mem/` (SRAM wrappers and the project's simulation models of the macros), `rail/`, `top/` |
| `tb/` | the top-level testbench and its transaction-level reference model |
| `model/` | Murphi models of the messages and of the bank and match pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules |
| `signoff/` | sign-off configurations, the specification's locked limits, and `pending` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's checks must reject |

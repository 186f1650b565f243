#!/usr/bin/env python3
"""Design descriptions for the sign-off tool

Writes designs/rmu_top.json and designs/rmu_rail.json from the RTL folders,
so that a new source file joins both levels. Run from the project's root
after adding or removing a file: python3 scripts/design_json.py
"""
import glob
import json

# Sign-off takes at most twelve runs, so a run may go on with a second test (+then=NAME)
BENCH_RUNS = [
    "workload", "idle +then=gate_wake", "latency", "reset_rx +then=reset_rx_record", "reset_core +then=reset_core_ready",
    "reset_cfg", "ordering +then=post_stream", "bank_hazards +then=deferred_resend",
    "backpressure +then=placement_order", "config", "faults +then=deferred_stream",
    "model_traces +then=hold_replay",
]


def sources(folder):
    return sorted(glob.glob(f"rtl/{folder}/*.sv"))


def clock(port, period):
    return {"port": port, "period_ns": period, "target_ns": period}


def reset(port):
    return {"port": port, "active": "low", "sync": False}


package = ["rtl/rmu_pkg.sv"]
common = sources("common")
memories = sources("mem")
rail = sources("rail")
top = sources("top")
bench_files = ["tb/rmu_ref_pkg.sv", "tb/rmu_probe_pkg.sv", "tb/rmu_tb.sv"]
plusargs = [f"+test={name}" for name in BENCH_RUNS]

# the first clock is the one whose period the bench is given
top_design = {
    "top": "rmu_top",
    "files": package + common + memories + rail + top,
    "inc": [],
    "clocks": [clock("core_clk", 1.0), clock("cfg_clk", 2.0)]
    + [clock(f"rail{r}_rx_clk", 2.5597) for r in range(8)]
    + [clock("scan_clk", 10.0)],
    "reset": reset("core_rst_n"),
    "more_resets": [reset("cfg_rst_n")] + [reset(f"rail{r}_rx_rst_n") for r in range(8)],
    "bench": {"top": "rmu_tb", "files": bench_files, "inc": [], "data": [],
              "seconds": 40, "plusargs": plusargs},
    "spec": "doc/spec.rst",
    "model": "tb/rmu_ref_pkg.sv",
    "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "rmu_rail"],
    "platform": "asap7",
    "flow": {"config": "flow/top.mk", "sdc": ["constraints/rmu_top.func.sdc"]},
    "goal": {"figure": "bench_placements_per_kcycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# the partition is tested where it stands, by the top's bench
rail_design = {
    "top": "rmu_rail",
    "files": package + common + rail,
    "inc": [],
    "clocks": [clock("core_clk", 1.0), clock("rx_clk", 2.5597)],
    "reset": reset("core_rst_n"),
    "more_resets": [reset("rx_rst_n")],
    "bench": {"top": "rmu_tb", "files": memories + top + bench_files, "inc": [], "data": [],
              "seconds": 40, "instance": "dut.u_rail0", "plusargs": plusargs},
    "spec": "doc/spec.rst",
    "model": "tb/rmu_ref_pkg.sv",
    "macros": [],
    "platform": "asap7",
    "flow": {"config": "flow/rail.mk", "sdc": ["constraints/rmu_rail.func.sdc"]},
    "goal": {"figure": "cells", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

for name, design in (("rmu_top", top_design), ("rmu_rail", rail_design)):
    path = f"designs/{name}.json"
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"wrote {path}: {len(design['files'])} design files")

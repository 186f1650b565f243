#!/usr/bin/env python3
# Idle and full-load power summary
import sys

reports, limit_pct = sys.argv[1], float(sys.argv[2])
idle_activity = sys.argv[3] if len(sys.argv) > 3 else None
MAPPED_MIN_PCT = 90.0
GROUPS = ("sequential", "combinational", "clock", "leakage")
failed = False


def fail(text):
    print(f"FAIL idle_power_run cannot-run 0: {text}")
    sys.exit(2)


# Read each level's figures and the share of its flops that took simulated activity
power = {}
mapped = []
for level, instances in (("rail", 8), ("top", 1)):
    for run in ("workload", "idle"):
        rows = []
        try:
            lines = open(f"{reports}/power_{level}_{run}.txt").read().splitlines()
        except OSError as error:
            fail(str(error))
        for line in lines:
            fields = line.split()
            if len(fields) != 16 or fields[0] != "power":
                fail(f"cannot read '{line}' in power_{level}_{run}.txt")
            rows.append(dict(zip(fields[2::2], map(float, fields[3::2]))))
        if len(rows) != instances:
            fail(f"power_{level}_{run}.txt has {len(rows)} instances, expected {instances}")
        power[level, run] = {name: sum(row[name] for row in rows) for name in ("cells",) + GROUPS}
        for row in rows:
            mapped.append((100.0 * row["mapped"] / max(row["flops"], 1.0), level, run))


def milliwatts(value):
    return f"{value * 1e3:8.3f}"


# Tabulate both runs and the idle breakdown
full = power["rail", "workload"]["cells"] + power["top", "workload"]["cells"]
idle = power["rail", "idle"]["cells"] + power["top", "idle"]["cells"]
print("standard-cell power, mW        full load     idle")
print(f"  eight partitions             {milliwatts(power['rail', 'workload']['cells'])} "
      f"{milliwatts(power['rail', 'idle']['cells'])}")
print(f"  top's own cells              {milliwatts(power['top', 'workload']['cells'])} "
      f"{milliwatts(power['top', 'idle']['cells'])}")
print(f"  total                        {milliwatts(full)} {milliwatts(idle)}")
print("idle by group, mW               partitions      top")
for group in GROUPS:
    print(f"  {group:28} {milliwatts(power['rail', 'idle'][group])} {milliwatts(power['top', 'idle'][group])}")
print("(sequential, combinational and clock include their leakage)")

# Judge
if full <= 0.0:
    fail("the full-load power is zero")
ratio = 100.0 * idle / full
# Count the regional clock gates that pass edges in the idle window
# More than a few edges in a few thousand cycles means that the gate opened.
open_gates = 0
gates = 0
if idle_activity:
    for line in open(idle_activity):
        name, density, duty = line.split()
        if name.endswith("u_icg/GCLK"):
            gates += 1
            if float(density) > 1e6:
                open_gates += 1
                print(f"regional gate {name} toggles at {float(density):.3g} per second in the idle window")
    if gates == 0:
        fail(f"no regional clock gate in {idle_activity}")
    print(f"{gates - open_gates} of {gates} regional clock gates closed through the idle window")

worst = min(mapped)
print(f"flops with simulated activity: at least {worst[0]:.2f}% ({worst[1]}, run {worst[2]})")
targets = [("idle_power_ratio_pct", f"{ratio:.2f}", limit_pct, ratio <= limit_pct),
           ("idle_power_mapped_pct", f"{worst[0]:.2f}", MAPPED_MIN_PCT, worst[0] >= MAPPED_MIN_PCT)]
if idle_activity:
    targets.append(("idle_power_open_gates", str(open_gates), 0, open_gates == 0))
for name, figure, limit, good in targets:
    print(f"{'PASS' if good else 'FAIL'} {name} {figure} {limit:g}")
    failed = failed or not good
sys.exit(1 if failed else 0)

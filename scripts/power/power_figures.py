import argparse
import re
import sys

RUNS = ("workload", "idle", "sparse")
KINDS = ("tag", "data", "check")


def fail(text):
    print(f"power_figures: {text}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    """Standard-cell power in mW by run and instance."""
    power = {}
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 11:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                power[(fields[0], fields[1])] = float(fields[2])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except ValueError:
        fail(f"{path}: unparsed number")
    return power


def read_figures(path):
    values = {}
    lines = []
    try:
        with open(path) as log:
            lines = [line.strip() for line in log if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"{path}: the run did not pass")
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def figure(values, name, path):
    if name not in values:
        fail(f"{path}: no FIGURE {name}")
    return values[name]


def port_toggles(path, names):
    """Toggle counts of the level's own nets in a converted activity file."""
    toggles = {}
    depth = 0
    try:
        with open(path) as lines:
            for line in lines:
                text = line.strip()
                if text.startswith("(INSTANCE "):
                    depth += 1
                    if depth > 1:
                        break
                match = re.match(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$", text)
                if match and match.group(1) in names:
                    toggles[match.group(1)] = int(match.group(2))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for name in names:
        if name not in toggles:
            fail(f"{path}: no activity of {name}")
    return toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--log", action="append", required=True, help="RUN=FILE")
    parser.add_argument("--sparse-activity", required=True)
    parser.add_argument("--sparse-lookups-per-cycle", type=float, required=True)
    parser.add_argument("--sram-mw", action="append", required=True, help="KIND=MW")
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--sparse-max-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    logs = dict(entry.split("=", 1) for entry in options.log)
    sram_mw = {kind: float(value) for kind, value in (entry.split("=", 1) for entry in options.sram_mw)}
    for run in RUNS:
        if run not in logs:
            fail(f"no log of run {run}")
    for kind in KINDS:
        if kind not in sram_mw:
            fail(f"no SRAM figure for {kind} macros")

    # STANDARD CELLS
    top = read_power(options.top)
    slices = read_power(options.slice)
    cells = {}
    top_cells = {}
    slice_cells = {}
    for run in RUNS:
        if (run, "top") not in top:
            fail(f"{options.top}: no power of run {run}")
        instances = [value for (name, _), value in slices.items() if name == run]
        if len(instances) != options.slices:
            fail(f"{options.slice}: {len(instances)} slices in run {run}, not {options.slices}")
        top_cells[run] = top[(run, "top")]
        slice_cells[run] = sum(instances)
        cells[run] = top_cells[run] + slice_cells[run]
    if cells["workload"] <= 0.0:
        fail("no full-load power")

    # SRAM ESTIMATES
    # The specification's figure for each macro accessed every cycle, scaled by
    # the enables per cycle that the bench's macro models count. In the workload
    # a lookup is offered every cycle, so the lookups per cycle are the accepted
    # share. The sparse run offers one lookup every four cycles, which its
    # activity confirms; the idle run fails in the bench if any macro is enabled.
    workload = read_figures(logs["workload"])
    sparse = read_figures(logs["sparse"])
    read_figures(logs["idle"])
    workload_rate = figure(workload, "lookup_rate_pct", logs["workload"]) / 100.0
    toggles = port_toggles(options.sparse_activity, ("clk", "lkp_valid"))
    if toggles["clk"] == 0:
        fail(f"{options.sparse_activity}: clock does not toggle")
    sparse_rate_seen = toggles["lkp_valid"] / toggles["clk"]
    if abs(sparse_rate_seen - options.sparse_lookups_per_cycle) > 0.01 * options.sparse_lookups_per_cycle:
        fail(f"sparse run: {sparse_rate_seen:.4f} lookups a cycle in its activity, "
             f"not {options.sparse_lookups_per_cycle}")
    enables = {"workload": {}, "sparse": {}, "idle": {}}
    for kind in KINDS:
        enables["workload"][kind] = workload_rate * figure(workload, f"{kind}_enables_per_lookup", logs["workload"])
        enables["sparse"][kind] = options.sparse_lookups_per_cycle * figure(
            sparse, f"sparse_{kind}_enables_per_lookup", logs["sparse"])
        enables["idle"][kind] = 0.0
    sram = {run: sum(enables[run][kind] * sram_mw[kind] for kind in KINDS) for run in RUNS}
    total = {run: cells[run] + sram[run] for run in RUNS}

    # RATIOS
    # Full load is the workload run, which accepts a little less than a lookup
    # every cycle, so the ratios err high. The idle target names standard-cell
    # power and the sparse target names no part, so each is judged both against
    # full-load standard cells and against full-load cells with SRAMs. The first
    # idle ratio is the requirement's reading; the second is always the lower.
    ratios = [
        ("idle_cells_pct_of_full_cells", 100.0 * cells["idle"] / cells["workload"], options.idle_max_pct),
        ("idle_cells_pct_of_full_total", 100.0 * cells["idle"] / total["workload"], options.idle_max_pct),
        ("sparse_total_pct_of_full_total", 100.0 * total["sparse"] / total["workload"], options.sparse_max_pct),
        ("sparse_cells_pct_of_full_cells", 100.0 * cells["sparse"] / cells["workload"], options.sparse_max_pct),
    ]

    print(f"{'run':10}{'top mW':>10}{'slices mW':>11}{'cells mW':>10}{'SRAM mW*':>10}{'total mW*':>11}"
          f"{'tag/cyc':>9}{'data/cyc':>9}{'check/cyc':>10}")
    for run in RUNS:
        print(f"{run:10}{top_cells[run]:10.3f}{slice_cells[run]:11.3f}{cells[run]:10.3f}{sram[run]:10.3f}"
              f"{total[run]:11.3f}{enables[run]['tag']:9.3f}{enables[run]['data']:9.3f}{enables[run]['check']:10.3f}")
    print("* estimate: SRAM power from the specification's figures scaled by the counted enables")
    for level, power in (("top", top_cells), ("slices", slice_cells)):
        if power["workload"] > 0.0:
            print(f"{level} standard cells alone: idle {100.0 * power['idle'] / power['workload']:.2f}%, "
                  f"sparse {100.0 * power['sparse'] / power['workload']:.2f}% of their workload power")
    failed = False
    for name, value, limit in ratios:
        verdict = "pass" if value <= limit else "FAIL"
        marker = "*" if "total" in name else ""
        print(f"{name}{marker} {value:.2f}% (limit {limit:g}%) {verdict}")
        failed = failed or value > limit

    with open(options.out, "w") as out:
        for run in RUNS:
            out.write(f"{run}_top_cells_mw {top_cells[run]:.3f}\n")
            out.write(f"{run}_slice_cells_mw {slice_cells[run]:.3f}\n")
            out.write(f"{run}_cells_mw {cells[run]:.3f}\n")
            out.write(f"{run}_sram_mw_estimate {sram[run]:.3f}\n")
            out.write(f"{run}_total_mw_estimate {total[run]:.3f}\n")
        for name, value, _ in ratios:
            suffix = "_estimate" if "total" in name else ""
            out.write(f"{name}{suffix} {value:.2f}\n")
    if failed:
        print("POWER CHECK FAIL")
        sys.exit(1)
    print("POWER CHECK PASS")


if __name__ == "__main__":
    main()

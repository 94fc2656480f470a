import argparse
import re
import sys


def fail(text):
    print(f"bench_window: {text}", file=sys.stderr)
    sys.exit(1)


def figures(path):
    values = {}
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
        if line.startswith("BENCH FAIL"):
            fail(f"{path}: {line}")
    return values, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--cut-log")
    options = parser.parse_args()

    values, lines = figures(options.log)
    if "BENCH PASS" not in (line.strip() for line in lines):
        fail(f"{options.log}: the run did not pass")
    start_key = f"{options.run}_start_ns"
    end_key = f"{options.run}_end_ns"
    if start_key not in values or end_key not in values:
        fail(f"{options.log}: no {start_key} or {end_key}")
    start_ps = round(values[start_key] * 1000)
    end_ps = round(values[end_key] * 1000)
    if end_ps <= start_ps:
        fail(f"{options.log}: empty window {start_ps} to {end_ps} ps")

    # The cut run repeats the whole run up to the window's end: its output must
    # be a part of the whole run's, in the same order, and give the same start
    # where it prints one before the cut.
    if options.cut_log:
        cut_values, cut_lines = figures(options.cut_log)
        if start_key in cut_values and cut_values[start_key] != values[start_key]:
            fail(f"{options.cut_log}: {start_key} is {cut_values[start_key]}, not {values[start_key]}")
        remaining = iter(lines)
        for line in cut_lines:
            if line not in remaining:
                fail(f"{options.cut_log}: '{line}' departs from the whole run")
    print(start_ps, end_ps)


if __name__ == "__main__":
    main()

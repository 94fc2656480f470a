import argparse
import re
import sys


def fail(text):
    print(f"enables: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--sectors", type=int, required=True)
    options = parser.parse_args()

    try:
        with open(options.log) as log:
            lines = [line.strip() for line in log if line.strip()]
    except OSError as error:
        fail(f"cannot read {options.log}: {error}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"{options.log}: the run did not pass")
    values = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    names = ("tag_enables_per_lookup", "data_enables_per_lookup", "check_enables_per_lookup",
             "tag_reads_per_lookup", "data_reads_per_lookup")
    for name in names:
        if name not in values:
            fail(f"{options.log}: no FIGURE {name}")
    tag, data, check, tag_reads, data_reads = (values[name] for name in names)
    if tag_reads <= 0.0:
        fail(f"{options.log}: no tag reads")

    # BOUND OF THE RULE
    # A lookup enables its own slice's four tag macros and, on the pass that hits
    # every requested sector, two data and one check macro per requested sector.
    # A pass that is not a full hit enables no data or check macro. It leads to
    # at most one fetch of at most the s requested sectors, which its FILL writes
    # (one tag word, two data words and one check word a sector), and at most one
    # RELEASE of a victim that the tracker gives back (one tag word). When every
    # lookup requests all four sectors, a row's first fetch takes all four, so a
    # pass either fetches into its own way or shares a fetch in flight and
    # releases its victim, never both: one tag write a missing pass, else two.
    # With p passes per accepted lookup (tag reads / 4) and w tag writes a
    # missing pass:
    #   tag   <= 4 p + w (p - 1)
    #   data  <= 2 s + 2 s (p - 1) = 2 s p
    #   check <= s p
    #   data reads = 2 s, once per lookup
    # The bench prints three decimals, so each figure may be off by 0.0005 and
    # each side is compared at the end of its rounding interval.
    rounding = 0.0005
    sectors = options.sectors
    passes = (tag_reads + rounding) / 4.0
    writes = 1.0 if sectors == 4 else 2.0
    bounds = [
        ("tag enables per lookup", tag, 4.0 * passes + writes * (passes - 1.0)),
        ("data enables per lookup", data, 2.0 * sectors * passes),
        ("check enables per lookup", check, sectors * passes),
    ]
    failed = False
    print(f"lookup passes per accepted lookup {tag_reads / 4.0:.4f} (tag reads {tag_reads:.3f} / 4), "
          f"{sectors} sectors requested")
    for name, value, bound in bounds:
        verdict = "pass" if value - rounding <= bound else "FAIL"
        print(f"{name} {value:.3f} (bound {bound:.3f}) {verdict}")
        failed = failed or verdict == "FAIL"
    verdict = "pass" if abs(data_reads - 2.0 * sectors) <= rounding else "FAIL"
    print(f"data reads per lookup {data_reads:.3f} (exactly {2 * sectors}) {verdict}")
    failed = failed or verdict == "FAIL"
    if failed:
        print("ENABLES CHECK FAIL")
        sys.exit(1)
    print("ENABLES CHECK PASS")


if __name__ == "__main__":
    main()

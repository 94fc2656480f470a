#!/usr/bin/env python3
"""Writes design.json (top) and designs/jec_slice.json from the files in rtl/."""

import glob
import json
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MODELS = [
    "tb/models/jec_macro_counts_pkg.sv",
    "tb/models/jec_macro_model.sv",
    "tb/models/fakeram7_64x28.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram7_256x32.sv",
]
BENCH = MODELS + [
    "tb/jec_ref_model.sv",
    "tb/jec_lookup_driver.sv",
    "tb/jec_response_monitor.sv",
    "tb/jec_noc_model.sv",
    "tb/jec_axi_master.sv",
    "tb/jesolo_ec_tb.sv",
]
TESTS = ["workload", "hits", "sparse", "idle", "partial", "backpressure", "tables", "axi",
         "core_reset", "axi_reset", "ecc", "bist"]
MACROS = ["fakeram7_64x28", "fakeram_256x128", "fakeram7_256x32"]
LINEAGE = {
    "kind": "own",
    "documents": ["High Bandwidth, Variable Line-Size Cache Architecture for Merged DRAM/Logic LSIs"],
}


def instances(name):
    """Modules of the project that a file instantiates."""
    with open(os.path.join(ROOT, "rtl", name)) as handle:
        text = re.sub(r"//.*", "", handle.read())
    found = re.findall(r"^\s*(jec_\w+|jesolo_ec)\s*(?:#|\w+\s*\()", text, re.M)
    return {module + ".sv" for module in found} - {name}


def dependency_order(names):
    """The package first, then every file after the files it instantiates."""
    done = ["jec_pkg.sv"] if "jec_pkg.sv" in names else []
    rest = sorted(name for name in names if name not in done)
    while rest:
        ready = [name for name in rest if instances(name) & set(names) <= set(done)] or rest[:1]
        for name in ready:
            done.append(name)
            rest.remove(name)
    return done


def main():
    rtl = sorted(os.path.basename(path) for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")))

    # FILES OF THE PARTITION
    slice_set = {"jec_pkg.sv", "jec_slice.sv"}
    grown = True
    while grown:
        grown = False
        for name in list(slice_set):
            for child in instances(name):
                if child in rtl and child not in slice_set:
                    slice_set.add(child)
                    grown = True
    slice_files = dependency_order(sorted(slice_set))
    top_only = [name for name in dependency_order(rtl) if name not in slice_set]

    common = {
        "inc": [],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "spec": "doc/specification.rst",
        "model": "tb/jec_ref_model.sv",
        "platform": "asap7",
        "goal": {"figure": "bench_lookup_rate_pct", "claimed": None},
        "lineage": LINEAGE,
    }
    bench = {"top": "jesolo_ec_tb", "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
             "plusargs": ["+test=" + test for test in TESTS]}

    top = dict(common)
    top.update({
        "top": "jesolo_ec",
        "files": ["rtl/" + name for name in slice_files + top_only],
        "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714},
                   {"port": "aclk", "period_ns": 1.428, "target_ns": 1.428}],
        "more_resets": [{"port": "aresetn", "active": "low", "sync": True}],
        "bench": dict(bench, files=BENCH),
        "macros": MACROS + ["jec_slice"],
        "flow": {"config": "flow/jesolo_ec/setup.tcl", "sdc": ["constraints/jesolo_ec_func.sdc"]},
    })

    partition = dict(common)
    partition.update({
        "top": "jec_slice",
        "files": ["rtl/" + name for name in slice_files],
        "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
        "bench": dict(bench, files=["rtl/" + name for name in top_only] + BENCH,
                      instance="dut.g_slice[0].u_slice"),
        "macros": MACROS,
        "flow": {"config": "flow/jec_slice/setup.tcl", "sdc": ["constraints/jec_slice_func.sdc"]},
    })

    for path, design in (("design.json", top), ("designs/jec_slice.json", partition)):
        with open(os.path.join(ROOT, path), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the design files from rtl/files.f and the bench's run list: design.json for the
1.175 GHz grade (851 ps), design_1250.json for the 1.25 GHz grade (800 ps), each with the
grade's clock and functional SDC, and eco/design.json for a patched copy of the sources that
make builds in build/eco/tree for a functional change (the 1.175 GHz grade's clock)."""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

RUNS = [
    "+test=workload",
    "+test=two_windows",
    "+test=pipeline_edges",
    "+test=alternating",
    "+test=stop_rules",
    "+test=bad_packets",
    "+test=backpressure +seed=1",
    "+test=reset_load",
    "+test=reset_solve",
    "+test=reset_output",
    "+test=random_traffic +seed=2",
    "+test=window_checks",
]

# The patched copy's bench reads the patched cases
ECO_TREE = "build/eco/tree"
ECO_RUNS = [f"{run} +cases={ECO_TREE}/tests/cases" for run in RUNS]

# The speed grades: clock period (ns) and the SDC file that sets it
GRADES = {
    "1175": (0.851, "constraints/grade_1175.sdc"),
    "1250": (0.800, "constraints/grade_1250.sdc"),
}

MACROS = ["fakeram7_256x256", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32"]


def rtl_files():
    lines = (ROOT / "rtl" / "files.f").read_text().splitlines()
    files = [line.split("//")[0].split("#")[0].strip() for line in lines]
    return [name for name in files if name]


def design(prefix="", runs=RUNS, grade="1175"):
    period, grade_sdc = GRADES[grade]
    return {
        "top": "khojak_pcg",
        "files": [prefix + name for name in rtl_files()],
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": period, "target_ns": period}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {
            "top": "khojak_pcg_tb",
            "files": [prefix + "tb/khojak_pcg_tb.sv"],
            "inc": [],
            "data": [prefix + "tests/cases"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": runs,
        },
        "spec": "doc/specification.rst",
        "model": prefix + "model/pcg_model.py",
        "macros": MACROS,
        "platform": "asap7",
        "flow": {"config": "flow/config.mk", "sdc": [grade_sdc, "constraints/func.sdc"]},
        "goal": {"figure": "iteration_cycle_margin", "claimed": None},
        "lineage": {
            "kind": "own",
            "documents": [
                "More FLOPS or More Precision? Accuracy Parameterizable Linear Equation "
                "Solvers for Model Predictive Control, section 2.5"
            ],
        },
    }


def main():
    targets = {
        ROOT / "design.json": design(),
        ROOT / "design_1250.json": design(grade="1250"),
        ROOT / "eco" / "design.json": design(ECO_TREE + "/", ECO_RUNS),
    }
    check = len(sys.argv) > 1 and sys.argv[1] == "--check"
    stale = 0
    for target, content in targets.items():
        text = json.dumps(content, indent=2) + "\n"
        if check:
            if not target.exists() or target.read_text() != text:
                print(f"{target.relative_to(ROOT)} is out of date: run scripts/make_design_json.py")
                stale += 1
        else:
            target.write_text(text)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes design.json from rtl/files.f and the bench's run list."""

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
]

MACROS = ["fakeram7_256x256", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32"]


def rtl_files():
    lines = (ROOT / "rtl" / "files.f").read_text().splitlines()
    files = [line.split("//")[0].split("#")[0].strip() for line in lines]
    return [name for name in files if name]


def design():
    return {
        "top": "khojak_pcg",
        "files": rtl_files(),
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.851, "target_ns": 0.851}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {
            "top": "khojak_pcg_tb",
            "files": ["tb/khojak_pcg_tb.sv"],
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": RUNS,
        },
        "spec": "doc/specification.rst",
        "model": "model/pcg_model.py",
        "macros": MACROS,
        "platform": "asap7",
        "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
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
    text = json.dumps(design(), indent=2) + "\n"
    target = ROOT / "design.json"
    if len(sys.argv) > 1 and sys.argv[1] == "--check":
        if not target.exists() or target.read_text() != text:
            print("design.json is out of date: run scripts/make_design_json.py")
            return 1
        return 0
    target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

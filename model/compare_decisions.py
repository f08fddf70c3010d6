#!/usr/bin/env python3
import argparse
import importlib.util
import os
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import batten_mrc_model as model
import make_cases as cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def reference_model(commit):
    source = subprocess.run(["git", "-C", ROOT, "show", commit + ":model/batten_mrc_model.py"],
                            check=True, capture_output=True, text=True).stdout
    folder = tempfile.mkdtemp()
    path = os.path.join(folder, "reference_model.py")
    with open(path, "w") as handle:
        handle.write(source)
    spec = importlib.util.spec_from_file_location("reference_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# the workload's taps and settings on eight windows with four times its noise, from a seed of its own
def noisy_sector(reads):
    config = cases.make_config(reads, cases.TAPS_A, **cases.SCAN_A, **cases.ADAPT_A, WINDOWS=8, DEPTH_SEL=3, GUARD=6,
                               WSHIFT=1, REL_SHIFT=6)
    generator = cases.Generator(0x5EC7_00A1)
    length = config["WINDOWS"] * model.WINDOW
    channels = []
    for r, (gain, sigma) in enumerate([(64, 1024), (60, 1280), (68, 1024), (64, 2048), (62, 1536)][:reads]):
        channels.append((gain, sigma, 0, cases.scattered_defects(generator, length, 6)))
    return cases.sector(config, generator, channels, cases.interleaved)


SECTORS = {
    "workload": cases.workload_sector,
    "tworead": cases.tworead_sector,
    "erased": cases.erased_sector,
    "boundary": cases.boundary_sector,
    "noisy": noisy_sector,
}


def run(module, name, reads):
    cases.model = module
    try:
        sector = SECTORS[name](reads)
    finally:
        cases.model = model
    return sector


def main():
    parser = argparse.ArgumentParser(description="decisions of the model against the model at a reference commit")
    parser.add_argument("--reference", required=True, help="commit whose model is the reference")
    parser.add_argument("--reads", type=int, default=4, choices=sorted(cases.CASE_SETS), help="N_READS of the sectors")
    parser.add_argument("sectors", nargs="*", default=list(SECTORS))
    args = parser.parse_args()
    reference = reference_model(args.reference)

    print("%-9s %7s %7s %7s %13s %7s %10s" % ("sector", "samples", "erased", "differ", "differ_erased", "errors",
                                              "ref_errors"))
    for name in args.sectors:
        new = run(model, name, args.reads)
        old = run(reference, name, args.reads)
        length = len(new["result"].decisions)
        if len(old["result"].decisions) != length:
            print("%s: %d decisions against %d in the reference" % (name, length, len(old["result"].decisions)))
            return 1
        erase = new["result"].erase[:length]
        differ = [n for n in range(length) if new["result"].decisions[n] != old["result"].decisions[n]]
        differ_erased = sum(1 for n in differ if erase[n])
        print("%-9s %7d %7d %7d %13d %7d %10d" % (name, length, sum(erase), len(differ), differ_erased,
                                                 new["errors"], old["errors"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# More testbench cases (tests/cases/more_*), from the reference model, and their check
#
# These cases are made for the mutants that the first case sets left alive. They are
# written beside the first sets, whose files and generator stay as they are, and the
# testbench runs each under an existing test with +case=NAME. Each revision's copy
# makes them again from its own model.

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import more_cases_arith
import more_cases_flow


def joined(*builders):
    # One case from several: their chunks in order, under one setting where they share it,
    # else under the first case's setting and then the second's from its first chunk. The
    # testbench takes at most two settings a case.
    cases = [build() for build in builders]
    chunks = []
    configs = []
    for case in cases:
        assert len(case["configs"]) == 1 and case["configs"][0][0] == 0 and "beats" not in case
        config = case["configs"][0][1]
        if not configs or configs[-1][1].writes() != config.writes():
            configs.append((len(chunks), config))
        chunks += case["chunks"]
    assert len(configs) <= 2
    tags = [chunk.tag for chunk in chunks]
    assert len(set(tags)) == len(tags)
    return lambda: {"configs": configs, "chunks": chunks, "expect": None}


arith = dict(more_cases_arith.CASES)
flow = dict(more_cases_flow.CASES)

# Sign-off takes at most twelve bench runs, so the sets are joined into four. The near
# leading-zero set (more_y_leading) is left out for want of a run.
CASES = [
    ("more_flow", joined(flow["more_context_abort"], flow["more_shared_gaussians"], arith["more_t10_lead68"])),
    ("more_round_sticky", joined(arith["more_t_round"], arith["more_y_sticky"])),
    ("more_cancel_rcp", joined(arith["more_t_cancel"], arith["more_rcp_high"])),
    ("more_inf_near", joined(arith["more_inf_cancel"], arith["more_near_edge"])),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="re-run the model on the written files")
    parser.add_argument("--dir", default=gen_cases.CASE_DIRECTORY)
    options = parser.parse_args()

    names = [name for name, _ in CASES]
    if len(set(names)) != len(names) or not all(name.startswith("more_") for name in names):
        print("FAIL case names must be unique and start with more_")
        return 1

    if options.check:
        failed = 0
        written = sorted(os.path.basename(path)[:-len(".meta.hex")]
                         for path in glob.glob(os.path.join(options.dir, "more_*.meta.hex")))
        for name in sorted(set(names) | set(written)):
            if name not in written:
                problems = ["not written"]
            elif name not in names:
                problems = ["written, but no generator makes it"]
            else:
                try:
                    problems = gen_cases.check_case(options.dir, name)
                except (OSError, ValueError, IndexError) as error:
                    problems = ["cannot be read: %s" % error]
            for problem in problems:
                print("FAIL %s: %s" % (name, problem))
            failed += bool(problems)
        print("more cases check: %d passed, %d failed" % (len(names) - failed, failed))
        return 1 if failed else 0

    os.makedirs(options.dir, exist_ok=True)
    for name, build in CASES:
        beats, results = gen_cases.write_case(options.dir, name, build())
        print("%s: %d beats, %d chunks, %d splats" % (name, len(beats), len(results),
                                                       sum(len(result.splats) for result in results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""The cases of an own check: every bad case must fail with the message that
it expects, and a good one (an empty expectation) must pass."""

import json
import os


def judge(tool, path, outcome):
    """Runs outcome(case, folder), which gives a case's failures, over a cases.json."""
    folder = os.path.dirname(path)
    with open(path) as text:
        cases = json.load(text)
    if not cases:
        print(f"{tool}: no cases in {path}")
        return 1
    missed = 0
    for case in cases:
        failures = outcome(case, folder)
        hits = [failure for failure in failures if case["expect"] and case["expect"] in failure]
        if not case["expect"]:
            if failures:
                missed += 1
                print(f"case {case['name']}: MISSED, a good input failed: {failures[0]}")
            else:
                print(f"case {case['name']}: passes, as a good input must")
        elif hits:
            print(f"case {case['name']}: fails as expected: {hits[0]}")
        else:
            missed += 1
            print(f"case {case['name']}: MISSED, expected '{case['expect']}', got {failures or 'a pass'}")
    print(f"{tool} cases: {len(cases) - missed} of {len(cases)} as expected")
    return 1 if missed else 0

"""Require the pass verdict of an early sign-off run from its printed output.

An early run ('signoff help early') judges only some checks, so its best
verdict is SIGNOFF PARTIAL, on the last line of its output; SIGNOFF OPEN,
FAIL or ERROR, and output without a verdict line (a crash, a time-out), fail
here. The run's exit status is judged by the caller (make, with pipefail).

    python3 early_verdict.py LOG
"""

import sys

PASS_VERDICT = "SIGNOFF PARTIAL"


def judge(lines):
    """(passed, message) for the lines that the run printed."""
    text = [line.strip() for line in lines if line.strip()]
    if not text:
        return False, "the run printed nothing"
    last = text[-1]
    if not last.startswith("SIGNOFF "):
        return False, f"no verdict on the last line: {last[:120]}"
    if last.split()[:2] != PASS_VERDICT.split():
        return False, f"verdict {' '.join(last.split()[:2])}, not {PASS_VERDICT}: {last[:120]}"
    return True, f"verdict {PASS_VERDICT}"


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 1:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    try:
        with open(argv[0], errors="replace") as handle:
            passed, message = judge(handle.readlines())
    except OSError as error:
        passed, message = False, f"can't read {argv[0]}: {error}"
    print(f"{'PASS' if passed else 'FAIL'}  early verdict of {argv[0]}: {message}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

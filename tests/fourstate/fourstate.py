#!/usr/bin/env python3
"""Four-state (0/1/X/Z) check of the Surat-MSM RTL in Icarus Verilog, at both levels.

Icarus Verilog does not read the RTL as written (it stops at the concurrent assertions of the
APB register block and at the constant functions that build the tile sequencer's schedule), so
the RTL is first turned into plain Verilog by Yosys, hierarchy kept:

    read_slang --top TOP --keep-hierarchy --ignore-assertions --blackboxed-module MODEL ...
    hierarchy -top TOP; proc; opt_clean; write_verilog -noattr

The result is Yosys's elaborated RTL netlist: one module per instance (named MODULE$PATH),
instance and register names as in the RTL, every process turned into flip-flops ($dff, $adff)
and multiplexers written as `assign y = s ? b : a`. Its X semantics are those of Verilog
operators: a multiplexer with an unknown select gives X in every bit where its two inputs differ
(the RTL's `if` would take the else branch), a comparison or a sum with an unknown bit gives X.
The RTL's assertions are left out. The cell and macro models of tb/models/ (the project's own
models of the clock gate and of the two SRAM macros) are black boxes to Yosys and are simulated
as written.

The netlist is simulated with a bench of this folder (tb_fourstate_tile.sv, tb_fourstate_top.sv;
their headers say what they drive and check), compiled by `iverilog -g2012` with
rtl/msm_pkg.sv and the models, and run by `vvp` from the project root. Netlists and compiled
benches are kept under build/fourstate/cache/, named by a hash of everything they are made from.

Deposits (top only): a register without reset whose unknown power-up value reaches an output in
a four-state simulation, although every 0/1 value it could hold gives the same output, is given
the value 0 after the core reset has taken effect (DEPOSITS below, each with the output it
reaches and why). Each deposit is printed by the run. --no-deposits leaves them out;
--omit-deposit NAME leaves one out. tests/test_fourstate.py checks that each is still needed.

Verdict: a run passes when vvp exits with 0, its last FOURSTATE line is FOURSTATE PASS and it
printed no FOURSTATE X, VALUE, STEP or FAIL line. It prints the unknown outputs it found (name,
value, clock edge and cycle after the reset release) and a closing line. Exit code: 0 pass,
1 fail, 2 the check could not run (a missing tool or file, a Yosys or Icarus error, a timeout,
no verdict): a check that cannot run is never a pass.

Usage (from anywhere):
    python3 tests/fourstate/fourstate.py tile
    python3 tests/fourstate/fourstate.py top [--idle] [--no-deposits | --omit-deposit NAME]
    python3 tests/fourstate/fourstate.py top --replace rtl/top/msm_queue.sv=COPY --idle
    python3 tests/fourstate/fourstate.py tile --plusarg +fs_x=op_valid
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "fourstate")
BUILD = os.path.join(ROOT, "build", "fourstate")
CACHE = os.path.join(BUILD, "cache")
MODEL_DIR = os.path.join(ROOT, "tb", "models")
PACKAGE = "rtl/msm_pkg.sv"
DEFAULT_CPUS = "12-14"
YOSYS_TIMEOUT_S = 600
COMPILE_TIMEOUT_S = 600
RUN_TIMEOUT_S = 600
SHOWN_LINES = 20

LEVELS = {
    "tile": {"module": "msm_tile", "bench": "tests/fourstate/tb_fourstate_tile.sv",
             "bench_top": "tb_fourstate_tile"},
    "top": {"module": "surat_msm", "bench": "tests/fourstate/tb_fourstate_top.sv",
            "bench_top": "tb_fourstate_top"},
}

# Registers without reset that a four-state simulation of the top cannot resolve although the
# device can (see the module docstring). The grid port's origin registers ld_org and dr_org
# were on this list until they took a reset (Surat-MSM design review table, row F-1). path: hierarchical name below the top; output: the
# output where the unknown value shows without the deposit (tests/test_fourstate.py checks it
# in a run with --idle and that deposit left out).
DEPOSITS = [
    {
        "path": "u_regs.u_core.done_tgl_q",
        "output": "apb_prdata",
        "why": "the pass-completion toggle, without reset by design (a core reset never shows as "
               "a completion). Unknown ^ st_done stays unknown, so STATUS.done (apb_prdata bit 1) "
               "reads X for ever; in the device the APB side's edge detector takes whatever value "
               "the toggle has while it is in reset",
    },
]

VERDICT_RE = re.compile(r"^FOURSTATE (PASS|FAIL\b.*)$")
BAD_RE = re.compile(r"^FOURSTATE (X|XSUM|VALUE|STEP|FAIL)\b")


class CannotRun(Exception):
    """The check could not run (not a verdict on the design)."""


def log(message):
    print(message, flush=True)


def rel(path):
    return os.path.relpath(path, ROOT)


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle).get("files")
    if not files:
        raise CannotRun("design.json lists no RTL files")
    return files


def model_files():
    if not os.path.isdir(MODEL_DIR):
        raise CannotRun(f"no folder {rel(MODEL_DIR)}")
    names = sorted(name for name in os.listdir(MODEL_DIR) if name.endswith((".sv", ".v")))
    return [os.path.join("tb", "models", name) for name in names]


def module_names(path):
    with open(os.path.join(ROOT, path)) as handle:
        return re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)


def file_hash(paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        full = os.path.join(ROOT, path)
        digest.update(path.encode() + b"\0")
        with open(full, "rb") as handle:
            digest.update(handle.read())
        digest.update(b"\0")
    return digest.hexdigest()[:16]


def tool_version(argv):
    try:
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, errors="replace", timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{argv[0]} does not run: {error}")
    return done.stdout.strip().splitlines()[0] if done.stdout.strip() else "?"


def run_tool(argv, cpus, log_path, timeout, cwd=ROOT):
    """Run a tool (pinned to cpus by taskset where there is one); CannotRun on failure."""
    name = argv[0]
    if cpus and shutil.which("taskset"):
        argv = ["taskset", "-c", cpus, *argv]
    with open(log_path, "w") as out:
        try:
            done = subprocess.run(argv, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{name} timed out after {timeout} s (log {rel(log_path)})")
    if done.returncode:
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip() for line in handle if re.search(r"error|ERROR|Error|sorry", line)]
        first = lines[0] if lines else f"exit code {done.returncode}"
        raise CannotRun(f"{name} failed: {first} (log {rel(log_path)})")


def convert(level, sources, models, cpus):
    """Yosys: the level's RTL as plain Verilog, hierarchy kept. Returns (netlist path, seconds, cached)."""
    module = LEVELS[level]["module"]
    blackboxes = [name for path in models for name in module_names(path)]
    read = ["read_slang", "--top", module, "--keep-hierarchy", "--ignore-assertions"]
    for name in blackboxes:
        read += ["--blackboxed-module", name]
    script = "\n".join([
        " ".join(read + models + sources),
        f"hierarchy -top {module}",
        "proc",
        "opt_clean",
        "check",
        "write_verilog -noattr {out}",
        "",
    ])
    key = file_hash(models + sources, tool_version(["yosys", "-V"]) + script)
    netlist = os.path.join(CACHE, f"{level}-{key}.v")
    if os.path.exists(netlist):
        return netlist, 0.0, True
    os.makedirs(CACHE, exist_ok=True)
    tmp = f"{netlist}.{os.getpid()}.tmp"
    ys = os.path.join(CACHE, f"{level}-{key}.ys")
    with open(ys, "w") as handle:
        handle.write("# generated by tests/fourstate/fourstate.py\n" + script.format(out=tmp))
    start = time.time()
    run_tool(["yosys", "-q", "-l", os.path.join(CACHE, f"{level}-{key}.yosys.log"), "-s", ys], cpus,
             os.path.join(CACHE, f"{level}-{key}.yosys.out"), YOSYS_TIMEOUT_S)
    if not os.path.exists(tmp):
        raise CannotRun(f"yosys wrote no netlist (log {rel(ys)})")
    os.replace(tmp, netlist)
    return netlist, time.time() - start, False


def deposit_text(deposits):
    lines = ["// generated by tests/fourstate/fourstate.py (its DEPOSITS); do not edit"]
    for entry in deposits:
        lines.append(f"dut.{entry['path']} = '0;")
        lines.append(f'$display("FOURSTATE DEPOSIT {entry["path"]} = 0 (register without reset; '
                     f'without it {entry["output"]} is unknown)");')
    return "\n".join(lines) + "\n"


def compile_bench(level, netlist, models, package, deposits, work, cpus):
    """iverilog: the bench with the netlist and the models. Returns (vvp path, seconds, cached)."""
    bench = LEVELS[level]["bench"]
    defines = []
    text = deposit_text(deposits) if deposits else ""
    if deposits:
        with open(os.path.join(work, "fourstate_deposits.vh"), "w") as handle:
            handle.write(text)
        defines = ["-DFS_DEPOSITS", f"-I{work}"]
    key = file_hash([package, *models, rel(netlist), bench],
                    tool_version(["iverilog", "-V"]) + text + level)
    program = os.path.join(CACHE, f"{level}-bench-{key}.vvp")
    if os.path.exists(program):
        return program, 0.0, True
    tmp = f"{program}.{os.getpid()}.tmp"
    argv = ["iverilog", "-g2012", *defines, "-o", tmp, "-s", LEVELS[level]["bench_top"],
            package, *models, netlist, bench]
    start = time.time()
    run_tool(argv, cpus, os.path.join(work, "compile.log"), COMPILE_TIMEOUT_S)
    os.replace(tmp, program)
    return program, time.time() - start, False


def verdict(output, code):
    """None if the run passed, else why not."""
    found = [line.strip() for line in output.splitlines() if line.startswith("FOURSTATE ")]
    closing = [line for line in found if VERDICT_RE.match(line)]
    if not closing:
        return "no verdict: the bench printed no FOURSTATE PASS or FOURSTATE FAIL"
    bad = [line for line in found if BAD_RE.match(line)]
    if bad:
        return bad[-1] if bad[-1].startswith("FOURSTATE FAIL") else bad[0]
    if code:
        return f"vvp exited with {code}"
    if found[-1] != "FOURSTATE PASS":
        return f"the last FOURSTATE line is {found[-1]!r}, not FOURSTATE PASS"
    if re.search(r"^VVP ERROR|^.*: error:", output, re.M):
        return "vvp reported an error"
    return None


def self_test():
    """The verdict rules reject bad outputs; raises AssertionError if one is not rejected."""
    good = "FOURSTATE INFO x\nFOURSTATE PASS\nt.sv:1: $finish called at 5 (1ps)\n"
    assert verdict(good, 0) is None
    assert verdict("FOURSTATE X rd_valid = x at clk edge 3\nFOURSTATE PASS\n", 0)
    assert verdict("FOURSTATE PASS\nFOURSTATE INFO late\n", 0)
    assert verdict("FOURSTATE STEP load: hang\nFOURSTATE PASS\n", 0)
    assert verdict(good, 1)
    assert verdict("FOURSTATE INFO nothing\n", 0)
    assert verdict("", 0)
    assert verdict("FOURSTATE PASS\nVVP ERROR: bad\n", 0)
    assert verdict("FOURSTATE XSUM res_valid: 1 unknown samples\nFOURSTATE PASS\n", 0)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--plusarg", action="append", default=[], help="a plusarg for the bench (+fs_x=NAME, ...)")
    parser.add_argument("--idle", action="store_true", help="top: no traffic, one STATUS read (+fs_idle)")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the RTL file RTL (a path as in design.json)")
    parser.add_argument("--no-deposits", action="store_true", help="top: give no register a value (strict)")
    parser.add_argument("--omit-deposit", action="append", default=[], metavar="PATH",
                        help="top: leave out the deposit of PATH (as in DEPOSITS)")
    parser.add_argument("--work", help="work folder (default build/fourstate/LEVEL)")
    parser.add_argument("--cpus", default=os.environ.get("FOURSTATE_CPUS", DEFAULT_CPUS),
                        help="CPUs for taskset (default $FOURSTATE_CPUS or %(default)s)")
    args = parser.parse_args(argv)
    self_test()
    level = args.level
    work = os.path.abspath(args.work) if args.work else os.path.join(BUILD, level)
    os.makedirs(work, exist_ok=True)
    result = {"level": level, "passed": False, "problem": None}
    start = time.time()
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if not shutil.which(tool):
                raise CannotRun(f"{tool} is not on PATH")
        sources = design_files()
        for item in args.replace:
            original, _, copy = item.partition("=")
            if original not in sources or not copy:
                raise CannotRun(f"--replace {item}: {original} is not an RTL file of design.json")
            copy = rel(os.path.abspath(copy))
            sources = [copy if name == original else name for name in sources]
            log(f"fourstate: {original} replaced by {copy}")
        package = next(name for name in sources if os.path.basename(name) == os.path.basename(PACKAGE))
        models = model_files()
        for name in [*sources, *models, LEVELS[level]["bench"]]:
            if not os.path.isfile(os.path.join(ROOT, name)):
                raise CannotRun(f"missing file {name}")
        deposits = []
        if level == "top" and not args.no_deposits:
            unknown = set(args.omit_deposit) - {entry["path"] for entry in DEPOSITS}
            if unknown:
                raise CannotRun(f"--omit-deposit {sorted(unknown)}: no such deposit")
            deposits = [entry for entry in DEPOSITS if entry["path"] not in args.omit_deposit]
        elif args.omit_deposit or args.no_deposits:
            if level != "top":
                raise CannotRun("deposits exist at the top only")
        log(f"fourstate {level}: {tool_version(['iverilog', '-V'])}; {tool_version(['yosys', '-V'])}")
        netlist, t_convert, cached = convert(level, sources, models, args.cpus)
        log(f"fourstate {level}: RTL netlist {rel(netlist)} ({'cached' if cached else f'{t_convert:.1f} s'})")
        program, t_compile, cached = compile_bench(level, netlist, models, package, deposits, work, args.cpus)
        log(f"fourstate {level}: bench {rel(program)} ({'cached' if cached else f'{t_compile:.1f} s'})")
        plusargs = list(args.plusarg)
        if args.idle:
            if level != "top":
                raise CannotRun("--idle is for the top")
            plusargs.append("+fs_idle")
        run_log = os.path.join(work, "run.log")
        argv = ["vvp", "-n", program, *plusargs]
        if args.cpus and shutil.which("taskset"):
            argv = ["taskset", "-c", args.cpus, *argv]
        t0 = time.time()
        try:
            done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  errors="replace", timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"vvp gave no verdict within {RUN_TIMEOUT_S} s")
        t_run = time.time() - t0
        with open(run_log, "w") as handle:
            handle.write(done.stdout)
        problem = verdict(done.stdout, done.returncode)
        if problem and problem.startswith("no verdict"):
            tail = "\n".join(done.stdout.strip().splitlines()[-5:])
            raise CannotRun(f"{problem} (exit code {done.returncode}; log {rel(run_log)})\n{tail}")
        # The bench prints at most its MAX_SHOWN X and VALUE lines, then one XSUM line per
        # output with unknown samples: every FOURSTATE line is shown.
        lines = [line for line in done.stdout.splitlines() if line.startswith("FOURSTATE ")]
        for line in lines:
            log(line)
        unknown_outputs = sorted({m.group(1) for line in lines for m in [re.match(r"FOURSTATE XSUM (\w+):", line)] if m})
        result.update({"passed": problem is None, "problem": problem, "unknown_outputs": unknown_outputs,
                       "deposits": [entry["path"] for entry in deposits], "plusargs": plusargs,
                       "replaced": args.replace, "netlist": rel(netlist), "log": rel(run_log),
                       "convert_s": round(t_convert, 1), "compile_s": round(t_compile, 1), "run_s": round(t_run, 1)})
        state = "PASS" if problem is None else "FAIL"
        extra = f", {len(deposits)} deposits" if deposits else (", no deposits" if level == "top" else "")
        log(f"fourstate {level}: {state} (simulation {t_run:.1f} s, all {time.time() - start:.1f} s{extra})"
            + ("" if problem is None else f": {problem}"))
        code = 0 if problem is None else 1
    except CannotRun as error:
        result["problem"] = f"could not run: {error}"
        log(f"fourstate {level}: COULD NOT RUN: {error}")
        code = 2
    with open(os.path.join(work, "result.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    return code


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
"""Write a level's hand-off SDC of one mode from the project's SDC (doc/handoff.rst).

The project's SDCs (constraints/LEVEL.MODE.sdc) serve the implementation flow and sign-off: they
hold flow-only branches (MSM_SCAN_FREE, MSM_VIEW), and their port budgets count from the mean
clock arrival at the registers, which a procedure of the sign-off machine finds in the session
(at_mean_arrival). The hand-off SDC is the same constraint set in sign-off's state on the routed
block, as plain SDC: the flow-only branches resolved as sign-off resolves them, the procedure's
result written in as '-clock CLOCK -reference_pin [get_pins {PIN}]', and the clocks propagated.
The register PIN and the clock arrivals come from flow/lib/handoff_sdc.tcl (its JSON facts).

With --view, the file is written for the Liberty views of the level instead (the top's view is
written by flow/lib/abstract.tcl from it): the MSM_VIEW branch is taken, and a driving cell set on
all inputs is set on the inputs other than the clocks (write_timing_model counts a clock port's
driving cell into every arc of the view).

Every construct of the source that is not one of the known ones (an 'if' on another condition, a
variable of the environment, another 'source', a procedure call left over) stops the script with an
error, so that no flow setting passes into the hand-off unseen.
"""

from __future__ import annotations

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

GENERATOR = "flow/lib/handoff_sdc.py"

# What each resolved construct was, and why the hand-off resolves it so.
REASONS = {
    "procedure": ("source of the sign-off machine's port-budget procedure (at_mean_arrival)",
               "it finds each clock's mean register arrival in the session; its result is written "
               "in below as a reference pin"),
    "scan_free_switch": ("the MSM_SCAN_FREE switch (set msm_scan_free ...)",
                         "flow only: the implementation flow leaves scan_en free so that the "
                         "shift paths get hold repair; sign-off never sets it"),
    "scan_free_kept": ("the test on MSM_SCAN_FREE around set_case_analysis on scan_en",
                       "its sign-off branch is kept: scan_en is held by case analysis"),
    "scan_free_dropped": ("the flow-only branch for MSM_SCAN_FREE: scan_en's port budget and its "
                          "multicycle paths (setup 10, hold 9)",
                          "flow only; sign-off holds scan_en constant in both modes, so it times "
                          "no path from scan_en"),
    "view_else": ("the flow-only branch for MSM_VIEW (no driving cell on the clock port)",
                  "the flow sets MSM_VIEW only while it writes the timing views; the sign-off "
                  "branch (a driving cell on every input, the clock too) is kept"),
    "view_then": ("the sign-off branch of MSM_VIEW (a driving cell on the clock port too)",
                  "this file is for the timing views: the MSM_VIEW branch is kept"),
    "view_clock_drive": ("the driving cell on the clock ports (set_driving_cell ... [all_inputs] "
                         "made [all_inputs -no_clocks])",
                         "this file is for the timing views: write_timing_model counts a clock "
                         "port's driving cell into every arc of the view"),
}


class SdcError(Exception):
    pass


def brace_balance(text: str) -> int:
    return text.count("{") - text.count("}")


def split_if(statement: str) -> tuple[str, str, str | None]:
    """An 'if {COND} {BODY} [else {BODY}]' statement's condition, body and else body."""
    def block(text: str, start: int) -> tuple[str, int]:
        if text[start] != "{":
            raise SdcError(f"expected '{{' in: {statement.strip()[:80]}")
        depth = 0
        for i in range(start, len(text)):
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:i], i + 1
        raise SdcError(f"unbalanced braces in: {statement.strip()[:80]}")

    text = statement.strip()
    if not text.startswith("if"):
        raise SdcError(f"not an if statement: {text[:80]}")
    pos = 2
    while text[pos].isspace():
        pos += 1
    cond, pos = block(text, pos)
    while pos < len(text) and text[pos].isspace():
        pos += 1
    body, pos = block(text, pos)
    rest = text[pos:].strip()
    if not rest:
        return cond.strip(), body, None
    if not rest.startswith("else"):
        raise SdcError(f"unsupported if statement (elseif?): {text[:80]}")
    rest = rest[4:].lstrip()
    other, end = block(rest, 0)
    if rest[end:].strip():
        raise SdcError(f"text after the else block: {rest[end:].strip()[:80]}")
    return cond.strip(), body, other


def dedent(body: str) -> list[str]:
    lines = body.split("\n")
    lines = [line for line in lines if line.strip() or line == ""]
    while lines and not lines[0].strip():
        lines.pop(0)
    while lines and not lines[-1].strip():
        lines.pop()
    indents = [len(line) - len(line.lstrip()) for line in lines if line.strip()]
    cut = min(indents) if indents else 0
    return [line[cut:] for line in lines]


class Deriver:
    def __init__(self, references: dict[str, str], view: bool):
        self.references = references  # variable -> resolved words
        self.view = view
        self.events: list[str] = []
        self.out: list[str] = []
        self.propagated_added = False

    def note(self, event: str) -> None:
        if event not in self.events:
            self.events.append(event)

    def statements(self, lines: list[str]):
        """(comment block, statement text) pairs; a statement may span lines (braces)."""
        comments: list[str] = []
        i = 0
        while i < len(lines):
            line = lines[i]
            stripped = line.strip()
            if not stripped:
                yield comments, None, line
                comments = []
                i += 1
                continue
            if stripped.startswith("#"):
                comments.append(line)
                i += 1
                continue
            statement = [line]
            depth = brace_balance(line)
            while depth > 0:
                i += 1
                if i >= len(lines):
                    raise SdcError(f"unbalanced braces from: {stripped[:80]}")
                statement.append(lines[i])
                depth += brace_balance(lines[i])
            if depth < 0:
                raise SdcError(f"unbalanced braces at: {stripped[:80]}")
            yield comments, "\n".join(statement), None
            comments = []
            i += 1
        if comments:
            yield comments, None, None

    def emit_comments(self, comments: list[str], resolved_flow_branch: bool) -> None:
        """The comments above a statement; above a resolved flow branch, without the part that
        describes the flow-only branch (from its last line starting '# Flow only')."""
        if resolved_flow_branch:
            starts = [i for i, line in enumerate(comments)
                      if line.strip().startswith("# Flow only")]
            if starts:
                comments = comments[:starts[-1]]
        self.out.extend(comments)

    def process(self, lines: list[str]) -> None:
        for comments, statement, blank in self.statements(lines):
            if statement is None:
                self.emit_comments(comments, False)
                if blank is not None:
                    self.out.append(blank)
                continue
            self.command(comments, statement)

    def command(self, comments: list[str], statement: str) -> None:
        stripped = statement.strip()
        if stripped.startswith("if"):
            cond, body, other = split_if(statement)
            if cond == "!$msm_scan_free":
                self.emit_comments(comments, True)
                self.note("scan_free_kept")
                self.process(dedent(body))
                if other is not None:
                    raise SdcError("an else branch on !$msm_scan_free")
            elif cond == "$msm_scan_free":
                self.emit_comments(comments, True)
                self.note("scan_free_dropped")
                if other is not None:
                    self.process(dedent(other))
            elif "::env(MSM_VIEW)" in cond:
                self.emit_comments(comments, True)
                if self.view:
                    self.note("view_then")
                    self.process(dedent(body))
                else:
                    self.note("view_else")
                    if other is not None:
                        self.process(dedent(other))
            else:
                raise SdcError(f"an if on an unknown condition: {cond}")
            return
        self.emit_comments(comments, False)
        if re.fullmatch(r"source\s+\S*/signoff/sdc\.tcl", stripped):
            self.note("procedure")
            return
        if re.fullmatch(r"set\s+msm_scan_free\s+\[expr\s+\{.*MSM_SCAN_FREE.*\}\]", stripped):
            self.note("scan_free_switch")
            return
        match = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", stripped)
        if match:
            if match.group(1) not in self.references:
                raise SdcError(f"no reference pin found for {match.group(1)} ({match.group(2)})")
            return
        text = statement
        for variable, words in self.references.items():
            token = "{*}$" + variable
            if token in text:
                if not self.propagated_added:
                    self.out.extend([
                        "# Routed state: the clock tree is built, so the clocks are propagated; "
                        "the port budgets",
                        "# below count from a register's clock arrival (-reference_pin).",
                        "set_propagated_clock [all_clocks]",
                    ])
                    self.propagated_added = True
                text = text.replace(token, words)
        if self.view and re.match(r"\s*set_driving_cell\b", text) and text.rstrip().endswith("[all_inputs]"):
            text = text.rstrip()[:-len("[all_inputs]")] + "[all_inputs -no_clocks]"
            self.note("view_clock_drive")
        self.out.extend(text.split("\n"))


FORBIDDEN = ("msm_scan_free", "::env(", "at_mean_arrival", "mean_clock_arrival",
             "clock_tree_built", "{*}", "proc ")


def check_output(lines: list[str]) -> None:
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        for word in FORBIDDEN:
            if word in code:
                raise SdcError(f"line {number} still holds '{word}': {line.strip()[:80]}")
        if re.match(r"\s*(if|source|while|foreach)\b", code):
            raise SdcError(f"line {number} is not plain SDC: {line.strip()[:80]}")
        code = re.sub(r"\{[^{}]*\}", "{}", code)
        if re.search(r"\$\w", code):
            # Variables set in the file itself (set NAME [get_ports ...]) are plain Tcl-SDC.
            for name in re.findall(r"\$(\w+)", code):
                if not any(re.match(rf"\s*set\s+{name}\s", other) for other in lines):
                    raise SdcError(f"line {number} uses ${name}, which the file does not set")


def git_describe(root: Path, path: Path) -> str:
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--", str(path)],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no git commit found"
    return f"commit {head}" + (" with local changes to the file" if dirty else "")


def wrap(text: str, width: int = 98, hang: str = "#  ") -> list[str]:
    words = text.split()
    lines, line = [], "#"
    for word in words:
        if len(line) + 1 + len(word) > width:
            lines.append(line)
            line = hang
        line += " " + word
    lines.append(line)
    return lines


def header(level: str, mode: str, source: str, source_rev: str, facts: dict, events: list[str],
           view: bool) -> list[str]:
    kind = ("constraints for the level's Liberty timing views" if view
            else "boundary constraints of the routed block")
    lines = [f"# {level}, mode {mode}: {kind}."]
    lines += wrap(f"Generated by {GENERATOR} from {source} ({source_rev}) and the clock arrivals "
                  f"of the routed database found by flow/lib/handoff_sdc.tcl (corners "
                  f"{', '.join(facts['corners'])}). Do not edit; make handoff writes it again.",
                  hang="#")
    lines += ["#", "# Against the source, in sign-off's state of the routed block:"]
    for event in events:
        what, why = REASONS[event]
        lines.extend(wrap(f"- {what}: {why}."))
    lines.append("#")
    for ref in facts["references"]:
        lines.extend(wrap(
            f"- port budgets on {ref['clock']} (${{{ref['variable']}}} in the source): "
            f"'-clock {ref['clock']} -reference_pin {ref['pin']}', the register the procedure "
            "chose as nearest the mean clock arrival at every corner."))
        for corner, fig in ref["corners"].items():
            lines.append(f"#     {corner}: arrival at that pin {fig['pin_ps']:.1f} ps "
                         f"(early {fig['pin_early_ps']:.1f}, late {fig['pin_late_ps']:.1f}), "
                         f"mean over the registers {fig['mean_ps']:.1f} ps")
    if facts["references"] and not view:
        lines.append("#")
        lines.extend(wrap(
            "With the block's Liberty view in place of its netlist, the reference pins do not "
            "exist: count each budget from the clock's edge at the block's port plus the arrival "
            "listed above for the corner.", hang="#"))
    lines.append("#")
    lines.append("# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.")
    lines.append("")
    return lines


def derive(source_text: str, facts: dict, view: bool) -> tuple[list[str], list[str]]:
    references = {}
    for ref in facts["references"]:
        references[ref["variable"]] = (f"-clock {ref['clock']} -reference_pin "
                                       f"[get_pins {{{ref['pin']}}}]")
    deriver = Deriver(references, view)
    deriver.process(source_text.split("\n"))
    # The source's own head comment (up to the first blank line) is replaced by the header.
    body = deriver.out
    while body and body[0].startswith("#"):
        body.pop(0)
    while body and not body[0].strip():
        body.pop(0)
    # Collapse runs of blank lines left by removed statements.
    cleaned: list[str] = []
    for line in body:
        if not line.strip() and cleaned and not cleaned[-1].strip():
            continue
        cleaned.append(line.rstrip())
    while cleaned and not cleaned[-1].strip():
        cleaned.pop()
    used = set(re.findall(r"\$\{?(\w+)", source_text))
    for variable in references:
        if variable not in used and "{*}$" + variable not in source_text:
            raise SdcError(f"reference {variable} is not used in the source")
    check_output(cleaned)
    return cleaned, deriver.events


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", type=Path, required=True, help="the project's SDC of the mode")
    parser.add_argument("--facts", type=Path, required=True,
                        help="JSON facts written by flow/lib/handoff_sdc.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--view", action="store_true",
                        help="write the file for the level's Liberty views")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    args = parser.parse_args(argv)
    try:
        source_text = args.sdc.read_text()
        facts = json.loads(args.facts.read_text())
        body, events = derive(source_text, facts, args.view)
    except (OSError, json.JSONDecodeError, KeyError, SdcError) as error:
        print(f"handoff_sdc: {args.sdc}: {error}", file=sys.stderr)
        return 1
    try:
        source = args.sdc.resolve().relative_to(args.root.resolve()).as_posix()
    except ValueError:
        source = str(args.sdc)
    lines = header(args.level, args.mode, source, git_describe(args.root, args.sdc), facts,
                   events, args.view) + body
    args.out.parent.mkdir(parents=True, exist_ok=True)
    tmp = args.out.with_suffix(args.out.suffix + ".tmp")
    tmp.write_text("\n".join(lines) + "\n")
    tmp.replace(args.out)
    print(f"handoff_sdc: {args.out} ({len(events)} settings resolved)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

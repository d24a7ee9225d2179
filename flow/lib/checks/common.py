"""Shared parts of the project's physical checks of the routed layouts
(doc/checks.rst): limits, input files, LEF and DEF readers, the ASAP7 layer
tables, the keep-out from the top's plan, results and their reports.

The DEF and LEF readers are small and read only what the checks need: the die
area, rows, components and blockages of a DEF, and the class and size of each
LEF macro and the size of each site. Geometry of routing, vias and pins is
read by KLayout's own LEF/DEF reader (keepout.py).
"""

import datetime
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Limits, from the Surat-MSM requirements, section 3 (targets).
LIMIT_CHANNEL_UM = 12.0
LIMIT_TILE_UTILISATION = 0.60
LIMIT_SLVT_SHARE = 0.32

# Master name suffix of the kit's threshold-voltage flavours.
VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class InputError(Exception):
    """An input that can't be read (missing, incomplete or unparsable)."""


# ---------------------------------------------------------------------------
# Input files and their dates
# ---------------------------------------------------------------------------

class InputFile:
    """A file a check reads, with its size and date when first seen."""

    def __init__(self, path, role):
        self.path = path
        self.role = role
        if not os.path.isfile(path):
            raise InputError(f"{role}: {path} does not exist")
        stat = os.stat(path)
        self.size = stat.st_size
        self.mtime = stat.st_mtime

    def date(self):
        when = datetime.datetime.fromtimestamp(self.mtime, datetime.timezone.utc)
        return when.strftime("%Y-%m-%d %H:%M:%S UTC")

    def changed(self):
        """True if the file was rewritten or removed since it was first seen."""
        if not os.path.isfile(self.path):
            return True
        stat = os.stat(self.path)
        return stat.st_size != self.size or stat.st_mtime != self.mtime


class CapturedOutput:
    """Collects what C++ code (KLayout's readers, which print their warnings
    on the standard output) writes to the process's standard output and
    standard error while the block runs."""

    def __enter__(self):
        import tempfile
        sys.stdout.flush()
        sys.stderr.flush()
        self._file = tempfile.TemporaryFile(mode="w+b")
        self._saved = [os.dup(1), os.dup(2)]
        os.dup2(self._file.fileno(), 1)
        os.dup2(self._file.fileno(), 2)
        return self

    def __exit__(self, *exc):
        sys.stdout.flush()
        sys.stderr.flush()
        for fd, saved in zip((1, 2), self._saved):
            os.dup2(saved, fd)
            os.close(saved)
        self._file.seek(0)
        self._text = self._file.read().decode(errors="replace")
        self._file.close()
        return False

    def lines(self):
        return self._text.splitlines()


def now_utc():
    return datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def git_commit(root):
    """Short commit of the checkout, with a note if its tracked files differ
    from that commit."""
    # runs/ holds the excerpts that make signoff writes while it runs, so a
    # change there does not make the tree differ from the commit that was built.
    def status(*pathspec):
        return subprocess.run(["git", "-C", root, "status", "--porcelain",
                               "--untracked-files=no", "--", *pathspec],
                              capture_output=True, text=True, check=True).stdout.strip()
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        outside = status(".", ":(exclude)runs")
        inside = status("runs")
    except (OSError, subprocess.CalledProcessError):
        return "unknown (git failed)"
    if outside:
        return f"{commit} (tracked files modified outside runs/)"
    if inside:
        return f"{commit} (unchanged outside runs/, whose excerpts the run writes)"
    return commit


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

class Item:
    """One judged item: PASS or FAIL, its figure and its limit."""

    def __init__(self, name, passed, figure, limit):
        self.name = name
        self.passed = passed
        self.figure = figure
        self.limit = limit

    def status(self):
        return "PASS" if self.passed else "FAIL"


class Result:
    """The outcome of one check: its items, the files it read and the lines of
    its report."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.items = []
        self.inputs = []
        self.lines = []

    def add(self, name, passed, figure, limit):
        self.items.append(Item(f"{self.name}.{name}", passed, figure, limit))

    def read(self, path, role):
        """Record an input file (raises InputError if it is missing)."""
        entry = InputFile(path, role)
        self.inputs.append(entry)
        return entry

    def say(self, line=""):
        self.lines.append(line)

    def passed(self):
        return bool(self.items) and all(item.passed for item in self.items)

    def changed_inputs(self):
        return [entry.path for entry in self.inputs if entry.changed()]


def cant_run(name, title, reason, inputs=()):
    """The result of a check that could not run: one failed item."""
    result = Result(name, title)
    result.inputs = list(inputs)
    result.add("run", False, f"could not run: {reason}", "the check runs")
    result.say(f"The check could not run: {reason}")
    return result


def relative(path, root):
    """The path relative to the checkout if it lies in it (also through the
    checkout's build link), else as it is."""
    for base in (root, os.path.realpath(root)):
        for sub in ("build", ""):
            folder = os.path.realpath(os.path.join(base, sub)) if sub else base
            if path.startswith(folder + os.sep):
                rest = path[len(folder) + 1:]
                return os.path.join(sub, rest) if sub else rest
    return path


def format_items(items, width=None):
    width = width or max([len(item.name) for item in items] + [10])
    return [f"{item.status()}  {item.name:<{width}}  {item.figure}  (limit: {item.limit})"
            for item in items]


def write_report(path, result, root, commit, header):
    """Write one check's report: items, files read, details."""
    lines = [f"{result.title}", header, f"commit {commit}", ""]
    lines += format_items(result.items)
    lines += ["", "Files read:"]
    for entry in result.inputs:
        lines.append(f"  {entry.role}: {relative(entry.path, root)}  ({entry.date()})")
    lines += [""] + result.lines
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


# ---------------------------------------------------------------------------
# LEF: macro class and size, site size
# ---------------------------------------------------------------------------

class Macro:
    def __init__(self, name, source=None):
        self.name = name
        self.source = source
        self.cls = None
        self.width = None
        self.height = None

    def kind(self):
        """macro, fill, tap or cell (a standard cell that serves the logic)."""
        cls = (self.cls or "").split()
        if not cls or cls[0] != "CORE":
            return "macro"
        if len(cls) > 1 and cls[1] == "SPACER":
            return "fill"
        if len(cls) > 1 and cls[1] == "WELLTAP":
            return "tap"
        return "cell"

    def area(self):
        return self.width * self.height


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.files = []


def read_lef(paths):
    """Class and size of every macro and size of every site in the LEF files
    (the last definition of a name wins, as in a flow reading them in order)."""
    lef = Lef()
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} does not exist")
        lef.files.append(path)
        macro = None
        site = None
        nested = None
        with open(path, errors="replace") as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                key = words[0]
                if macro is not None:
                    if nested is not None:
                        if key == "END" and (nested == "" or words[1:2] == [nested]):
                            nested = None
                        continue
                    if key == "PIN":
                        nested = words[1] if len(words) > 1 else ""
                    elif key == "OBS":
                        nested = ""
                    elif key == "CLASS" and macro.cls is None:
                        macro.cls = " ".join(w for w in words[1:] if w != ";")
                    elif key == "SIZE" and macro.width is None:
                        macro.width, macro.height = _lef_size(words, path)
                    elif key == "END" and words[1:2] == [macro.name]:
                        if macro.width is None:
                            raise InputError(f"LEF {path}: macro {macro.name} has no SIZE")
                        lef.macros[macro.name] = macro
                        macro = None
                    continue
                if site is not None:
                    if key == "SIZE":
                        lef.sites[site] = _lef_size(words, path)
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                    continue
                if key == "PROPERTYDEFINITIONS":
                    nested = "PROPERTYDEFINITIONS"
                elif nested is not None:
                    if key == "END" and words[1:2] == [nested]:
                        nested = None
                elif key == "MACRO" and len(words) == 2:
                    macro = Macro(words[1], path)
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
        if macro is not None:
            raise InputError(f"LEF {path}: macro {macro.name} is not closed")
    return lef


def _lef_size(words, path):
    try:
        index = words.index("BY")
        return float(words[index - 1]), float(words[index + 1])
    except (ValueError, IndexError):
        raise InputError(f"LEF {path}: bad SIZE statement: {' '.join(words)}")


# ---------------------------------------------------------------------------
# DEF: units, die area, rows, components, blockages
# ---------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER")

    def bbox(self, macro, dbu):
        """Outline in DEF units from the macro's LEF size (in um)."""
        width = round(macro.width * dbu)
        height = round(macro.height * dbu)
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Row:
    __slots__ = ("name", "site", "x", "y", "orient", "nx", "ny", "sx", "sy")

    def bbox(self, site_w, site_h, dbu):
        width = round(site_w * dbu)
        height = round(site_h * dbu)
        x1 = self.x + (self.nx - 1) * self.sx + width
        y1 = self.y + (self.ny - 1) * self.sy + height
        return (self.x, self.y, x1, y1)


class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []
        self.blockages = []


# Sections (closed by END SECTION) whose content no check here needs: skipped
# line by line.
_SKIPPED_SECTIONS = {"NETS", "SPECIALNETS", "VIAS", "PINS", "NONDEFAULTRULES", "GROUPS",
                     "REGIONS", "FILLS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS",
                     "STYLES", "SLOTS"}


def read_def(path):
    """Read the die area, rows, components and blockages of a DEF file. An
    incomplete file (no END DESIGN) is an InputError."""
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} does not exist")
    result = Def(path)
    section = None
    statement = []
    declared = 0
    complete = False
    with open(path, errors="replace") as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if section in _SKIPPED_SECTIONS:
                if line.startswith("END " + section):
                    section = None
                continue
            if section in ("COMPONENTS", "BLOCKAGES"):
                if line.startswith("END " + section):
                    found = len(result.components if section == "COMPONENTS" else result.blockages)
                    if found != declared:
                        raise InputError(f"DEF {path}: {section} declares {declared} entries,"
                                         f" {found} read")
                    section = None
                    statement = []
                    continue
                statement.extend(line.split())
                if statement[-1] == ";":
                    if section == "COMPONENTS":
                        result.components.append(_def_component(statement, path))
                    else:
                        result.blockages.append(_def_blockage(statement, path))
                    statement = []
                continue
            words = line.split()
            key = words[0]
            if key == "END" and words[1:2] == ["DESIGN"]:
                complete = True
                break
            if key == "DESIGN":
                result.design = words[1]
            elif key == "UNITS":
                result.dbu = int(words[3])
            elif key == "DIEAREA":
                points = _def_points(words)
                if len(points) < 2:
                    raise InputError(f"DEF {path}: bad DIEAREA")
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                result.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                result.rows.append(_def_row(words, path))
            elif key in ("COMPONENTS", "BLOCKAGES"):
                section = key
                declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else -1
            elif key in _SKIPPED_SECTIONS:
                section = key
    if not complete:
        raise InputError(f"DEF {path} is incomplete (no END DESIGN): being written?")
    if result.dbu is None or result.die is None:
        raise InputError(f"DEF {path} has no UNITS or no DIEAREA")
    return result


def _def_points(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            points.append((int(words[index + 1]), int(words[index + 2])))
            index += 4
        else:
            index += 1
    return points


def _def_row(words, path):
    try:
        row = Row()
        row.name = words[1]
        row.site = words[2]
        row.x = int(words[3])
        row.y = int(words[4])
        row.orient = words[5]
        row.nx, row.ny, row.sx, row.sy = 1, 1, 0, 0
        if "DO" in words:
            index = words.index("DO")
            row.nx = int(words[index + 1])
            row.ny = int(words[index + 3])
            if "STEP" in words:
                step = words.index("STEP")
                row.sx = int(words[step + 1])
                row.sy = int(words[step + 2])
        return row
    except (ValueError, IndexError):
        raise InputError(f"DEF {path}: bad ROW statement: {' '.join(words)}")


def _def_component(words, path):
    # - name master [+ ...] [+ PLACED|FIXED|COVER ( x y ) orient] [+ UNPLACED] ;
    try:
        name = words[1]
        master = words[2]
        status = "UNPLACED"
        x = y = 0
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                status = word
                x = int(words[index + 2])
                y = int(words[index + 3])
                orient = words[index + 5]
        return Component(name, master, status, x, y, orient)
    except (ValueError, IndexError):
        raise InputError(f"DEF {path}: bad component: {' '.join(words)}")


def _def_blockage(words, path):
    # - PLACEMENT ... RECT ( x0 y0 ) ( x1 y1 ) ;  or  - LAYER M1 ... RECT ... ;
    kind = words[1] if len(words) > 1 else ""
    layer = words[2] if kind == "LAYER" and len(words) > 2 else None
    points = _def_points(words)
    if len(points) < 2:
        raise InputError(f"DEF {path}: blockage without a rectangle: {' '.join(words)}")
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (kind, layer, (min(xs), min(ys), max(xs), max(ys)))


def overlap_area(a, b):
    """Area of the intersection of two rectangles (0 if they only touch)."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    if width <= 0 or height <= 0:
        return 0
    return width * height


def um(value, dbu):
    return value / dbu


def rect_um(rect, dbu):
    return " ".join(f"{v / dbu:.3f}" for v in rect)


# ---------------------------------------------------------------------------
# The flow's LEF files, the kit's layer tables
# ---------------------------------------------------------------------------

def flow_lef_files(lyt_path):
    """The LEF files that the flow's DEF-to-GDS step read for a level: the
    lef-files entries of the KLayout technology file that the flow writes in
    the level's objects folder (paths relative to that file's folder)."""
    if not os.path.isfile(lyt_path):
        raise InputError(f"the flow's KLayout technology file {lyt_path} does not exist")
    try:
        tree = ElementTree.parse(lyt_path)
    except ElementTree.ParseError as error:
        raise InputError(f"{lyt_path}: {error}")
    base = os.path.dirname(os.path.realpath(lyt_path))
    files = []
    for element in tree.iter("lef-files"):
        text = (element.text or "").strip()
        if text:
            path = text if os.path.isabs(text) else os.path.join(base, text)
            files.append(os.path.realpath(path))
    if not files:
        raise InputError(f"{lyt_path} lists no LEF files")
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} (listed in {lyt_path}) does not exist")
    return files


def kit_layer_tables(kit_dir):
    """GDS layer names of the kit: the LEF/DEF layer map of its KLayout
    technology file (KLayout/asap7.lyt: 'M1 : 19/0', ...) and the names of its
    layer properties (KLayout/asap7.lyp: '19 / 0 M1 drawing', ...).
    Returns ({(layer, datatype): name}, {lef_name: (layer, datatype)})."""
    lyt = os.path.join(kit_dir, "KLayout", "asap7.lyt")
    lyp = os.path.join(kit_dir, "KLayout", "asap7.lyp")
    names = {}
    by_lef = {}
    for path in (lyt, lyp):
        if not os.path.isfile(path):
            raise InputError(f"the kit's layer table {path} does not exist")
    tree = ElementTree.parse(lyt)
    for element in tree.iter("layer-map"):
        for entry in re.findall(r"'([^']+)'", element.text or ""):
            match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if match:
                key = (int(match.group(2)), int(match.group(3)))
                by_lef[match.group(1)] = key
                names.setdefault(key, match.group(1))
    tree = ElementTree.parse(lyp)
    for element in tree.iter("properties"):
        name = (element.findtext("name") or "").strip()
        source = (element.findtext("source") or "").strip()
        match = re.match(r"(\d+)/(\d+)", source)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", name).strip()
        names.setdefault(key, label)
    for metal in ("M1", "M7", "M8", "M9", "V7", "V8"):
        if metal not in by_lef:
            raise InputError(f"{lyt}: no GDS layer for {metal} in the LEF/DEF layer map")
    return names, by_lef


# ---------------------------------------------------------------------------
# The keep-out, from the top's plan (flow/lib/topplan.tcl)
# ---------------------------------------------------------------------------

def topplan_settings(topplan_tcl):
    """The keep-out's settings of the top's plan, read by sourcing the plan's
    Tcl file in tclsh (its namespace eval only sets variables and defines
    procedures)."""
    if not os.path.isfile(topplan_tcl):
        raise InputError(f"the top's plan {topplan_tcl} does not exist")
    names = ["keepout_size", "keepout_fx", "keepout_fy", "keepout_column", "channel"]
    script = f"source {{{topplan_tcl}}}\n" + "".join(
        f"puts \"{name} $msm::topplan::{name}\"\n" for name in names)
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                             timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"tclsh could not read {topplan_tcl}: {error}")
    if run.returncode != 0:
        raise InputError(f"tclsh could not read {topplan_tcl}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        key, _, value = line.partition(" ")
        settings[key] = float(value)
    return settings


def keepout_rect(settings, die, dbu):
    """The keep-out in DEF units, as msm::topplan::plan computes it: a square
    of side keepout_size centred at (keepout_fx W, keepout_fy H) of the die,
    rounded to database units as msm::dbu does."""
    die_w = (die[2] - die[0]) / dbu
    die_h = (die[3] - die[1]) / dbu
    centre_x = die[0] / dbu + settings["keepout_fx"] * die_w
    centre_y = die[1] / dbu + settings["keepout_fy"] * die_h
    half = settings["keepout_size"] / 2.0
    corners = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    return tuple(int(_round_half_away(v * dbu)) for v in corners)


def _round_half_away(value):
    return int(value + 0.5) if value >= 0 else -int(-value + 0.5)

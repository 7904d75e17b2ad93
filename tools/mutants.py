#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

COLUMNS = ["id", "file", "line", "original", "operator", "mutated", "check", "status"]
TABLE_HEAD = "# drawn by tools/mutants.py; draws only append rows, and a status may change only as doc/mutants.rst says"

RTL_AREAS = ["rtl/link", "rtl/video", "rtl/host", "rtl/common", "rtl/render", "rtl/sdram", "rtl/top"]
FLOW_FILES = ["constraints/slab.lpf", "flow/synth.tcl", "mk/flow.mk"]
FLOW_CHECK = "pins-check pack-check"
CLOCK_CHECK = "clocks-check"
RTL_CHECKS = {
    "rtl/link": "test-link",
    "rtl/video": "test-video",
    "rtl/host": "test-host",
    "rtl/common": "test-common",
    "rtl/render": "test-render",
    "rtl/sdram": "test-sdram",
    "rtl/top": "test-tb",
}

RTL_OPERATORS = ["relational", "arithmetic", "logical", "bitwise", "constant", "condition", "ternary",
                 "reset-value"]
LPF_OPERATORS = ["pin-bank", "io-type", "frequency"]
FLOW_OPERATORS = ["drop-flag", "alter-flag"]


# single files with a unit bench of their own, cheaper than the check of the whole area
FILE_CHECKS = {
    "rtl/render/engine_interp.sv": "mutants-interp",
    "rtl/sdram/sdram_arbiter.sv": "mutants-arbiter",
    "rtl/sdram/sdram_ctrl.sv": "mutants-sdram-ctrl",
    "rtl/sdram/sdram_phy.sv": "mutants-sdram-ctrl",
}


def check_for(path, operator):
    if operator == "frequency":
        return CLOCK_CHECK
    if path in FLOW_FILES:
        return FLOW_CHECK
    if path in FILE_CHECKS:
        return FILE_CHECKS[path]
    area, name = os.path.dirname(path), os.path.basename(path)
    if area == "rtl/render" and (name == "ray_engine.sv" or name.startswith("engine_")):
        return "test-engine"
    if area == "rtl/sdram" and name == "cine_ring_ctrl.sv":
        return "test-ring"
    return RTL_CHECKS[area]


def in_flow_area(path):
    return path in FLOW_FILES


# table

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path):
    rows, lines = [], []
    if not os.path.exists(path):
        return rows, lines
    for raw in open(path).read().splitlines():
        lines.append(raw)
        if raw.startswith("#") or not raw.strip() or raw.startswith("id\t"):
            continue
        fields = raw.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutants: {path}: row with {len(fields)} fields: {raw[:60]}")
        row = dict(zip(COLUMNS, fields))
        for key in ("original", "mutated"):
            row[key] = unescape(row[key])
        row["line"] = int(row["line"])
        rows.append(row)
    return rows, lines


def format_row(row):
    return "\t".join(escape(str(row[c])) if c in ("original", "mutated") else str(row[c]) for c in COLUMNS)


def set_status(path, updates):
    if not updates:
        return
    out = []
    for raw in open(path).read().splitlines():
        fields = raw.split("\t")
        if len(fields) == len(COLUMNS) and fields[0] in updates:
            fields[-1] = updates[fields[0]]
            raw = "\t".join(fields)
        out.append(raw)
    with open(path, "w") as f:
        f.write("\n".join(out) + "\n")


# systemverilog lines

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//.*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d[\d_]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+ | '[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+ | '[01xXzZ](?![\w']) | \d[\d_]*)
  | (?P<ident>[A-Za-z_][\w$]* | \$[A-Za-z_]\w* | `[A-Za-z_]\w*)
  | (?P<op><<<=|>>>=|<<<|>>>|===|!==|<<=|>>=|->|\+:|-:|\+\+|--|&&|\|\||<=|>=|==|!=|<<|>>|\*\*|::|[-+*/%&|^~!<>=?:;,.()\[\]{}#@'])
    """, re.X)

DECLARATION = {"module", "endmodule", "input", "output", "inout", "parameter", "localparam", "logic", "wire",
               "reg", "bit", "int", "integer", "genvar", "typedef", "function", "endfunction", "task", "endtask",
               "package", "endpackage", "import", "enum", "struct", "initial", "`include", "`define",
               "`timescale", "`default_nettype", "`ifdef", "`ifndef", "`else", "`endif"}
SIMULATION = re.compile(r"\$(display|error|fatal|warning|info|readmem[hb]|finish|stop)\b|\bassert\b")
OPERAND_END = {"ident", "number"}
RESET_IF = re.compile(r"^\s*(?:end\s+)?(?:else\s+)?if\s*\(\s*!?\s*\w*(?:rst|reset)\w*"
                      r"(?:\s*\|\|\s*!?\s*\w*(?:rst|reset)\w*)*\s*\)\s*(?:begin\b.*)?$")


def tokenize(text):
    tokens, pos = [], 0
    while pos < len(text):
        m = TOKEN.match(text, pos)
        if not m:
            return None
        kind = m.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, m.group(), m.start(), m.end()))
        pos = m.end()
    return tokens


def strip_block_comments(source):
    return re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group()), source, flags=re.S)


def header_lines(lines):
    skip, depth, inside = set(), 0, False
    for number, text in enumerate(lines, 1):
        tokens = tokenize(text) or []
        if tokens and tokens[0][1] == "module":
            inside, depth = True, 0
        if inside:
            skip.add(number)
            for _, value, _, _ in tokens:
                if value in "([{":
                    depth += 1
                elif value in ")]}":
                    depth -= 1
                elif value == ";" and depth == 0:
                    inside = False
    return skip


def operand_before(tokens, i):
    if i == 0:
        return False
    kind, value = tokens[i - 1][0], tokens[i - 1][1]
    return kind in OPERAND_END or value in (")", "]", "}")


def nonblocking(tokens, i):
    depth = 0
    for kind, value, _, _ in tokens[:i]:
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
    if depth != 0:
        return False
    j = 0
    while j < i:
        value = tokens[j][1]
        if value in ("end", "else", "begin"):
            j += 1
        elif value == "if" and j + 1 < i and tokens[j + 1][1] == "(":
            level, j = 0, j + 1
            while j < i:
                level += tokens[j][1] == "("
                level -= tokens[j][1] == ")"
                j += 1
                if level == 0:
                    break
        else:
            break
    prefix = tokens[j:i]
    level = 0
    for k, (_, value, _, _) in enumerate(prefix):
        level += value in "([{"
        level -= value in ")]}"
        if value == ":" and level == 0:
            prefix = prefix[k + 1:]
            break
    return bool(prefix) and all(k == "ident" or k == "number" or v in "[]{}.:,+-" for k, v, _, _ in prefix) \
        and prefix[0][0] == "ident"


def part_select(tokens, i):
    depth = 0
    for j in range(i - 1, -1, -1):
        value = tokens[j][1]
        if value in ")]}":
            depth += 1
        elif value in "([{":
            if depth == 0:
                if value != "[":
                    return False
                level = 0
                for k in range(j + 1, len(tokens)):
                    v = tokens[k][1]
                    if v in "([{":
                        level += 1
                    elif v in ")]}":
                        if level == 0:
                            return False
                        level -= 1
                    elif level == 0 and v in (":", "+:", "-:"):
                        return True
                return False
            depth -= 1
    return False


def bump_number(text):
    m = re.fullmatch(r"(\d[\d_]*)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if m:
        size, signed, base, digits = m.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        top = (1 << int(size)) - 1 if size else None
        value = value - 1 if top is not None and value >= top else value + 1
        if value < 0:
            return None
        digits_new = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "x")}[radix]
        if any(c.isupper() for c in digits):
            digits_new = digits_new.upper()
        return f"{size or ''}'{signed}{base}{digits_new}"
    m = re.fullmatch(r"'([01])", text)
    if m:
        return "'1" if m.group(1) == "0" else "'0"
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    return None


def ternary_sites(text, tokens):
    sites = []
    for i, (_, value, start, end) in enumerate(tokens):
        if value != "?":
            continue
        depth, nested, colon = 0, 0, None
        for j in range(i + 1, len(tokens)):
            v = tokens[j][1]
            if v in "([{":
                depth += 1
            elif v in ")]}":
                depth -= 1
                if depth < 0:
                    break
            elif depth == 0 and v == "?":
                nested += 1
            elif depth == 0 and v == ":":
                if nested == 0:
                    colon = j
                    break
                nested -= 1
        if colon is None:
            continue
        depth, stop = 0, None
        for j in range(colon + 1, len(tokens)):
            v = tokens[j][1]
            if v in "([{":
                depth += 1
            elif v in ")]}":
                depth -= 1
                if depth < 0:
                    stop = j
                    break
            elif depth == 0 and v in (",", ";"):
                stop = j
                break
        if stop is None or stop == colon + 1 or colon == i + 1:
            continue
        first = text[tokens[i + 1][2]:tokens[colon - 1][3]]
        second = text[tokens[colon + 1][2]:tokens[stop - 1][3]]
        replacement = f"{second} : {first}"
        sites.append((tokens[i + 1][2], tokens[stop - 1][3], replacement))
    return sites


def rtl_sites(lines, number, tokens):
    text = lines[number - 1]
    sites = {op: [] for op in RTL_OPERATORS}
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}
    for i, (kind, value, start, end) in enumerate(tokens):
        if kind == "op" and value in swap:
            if value == "<=" and nonblocking(tokens, i):
                continue
            sites["relational"].append((start, end, swap[value]))
        elif value in ("+", "-") and operand_before(tokens, i) and not part_select(tokens, i):
            sites["arithmetic"].append((start, end, "-" if value == "+" else "+"))
        elif value in ("&&", "||"):
            sites["logical"].append((start, end, "||" if value == "&&" else "&&"))
        elif value in ("&", "|") and operand_before(tokens, i):
            sites["bitwise"].append((start, end, "|" if value == "&" else "&"))
        elif kind == "number":
            if i + 1 < len(tokens) and tokens[i + 1][1] == "'":
                continue
            if part_select(tokens, i):
                continue
            bumped = bump_number(value)
            if bumped is not None:
                sites["constant"].append((start, end, bumped))
        elif value == "if" and i + 1 < len(tokens) and tokens[i + 1][1] == "(":
            level = 0
            for j in range(i + 1, len(tokens)):
                level += tokens[j][1] == "("
                level -= tokens[j][1] == ")"
                if level == 0:
                    inner = text[tokens[i + 2][2]:tokens[j - 1][3]]
                    sites["condition"].append((tokens[i + 1][2], tokens[j][3], f"(!({inner}))"))
                    break
    sites["ternary"] = ternary_sites(text, tokens)
    reset = reset_assignment(lines, number, tokens)
    if reset:
        sites["reset-value"].append(reset)
    return {op: s for op, s in sites.items() if s}


def reset_assignment(lines, number, tokens):
    text = lines[number - 1]
    for i, (_, value, start, _) in enumerate(tokens):
        if value in ("<=", "=") and (value == "=" or nonblocking(tokens, i)):
            break
    else:
        return None
    if not tokens or tokens[-1][1] != ";":
        return None
    head = text[:tokens[0][2]]
    m = re.match(r"(\s*if\s*\([^;]*\)\s*)([^;]*;)\s*$", text)
    if m and RESET_IF.match(m.group(1).rstrip()):
        return (len(m.group(1)), len(m.group(1)) + len(m.group(2)), ";")
    indent = len(head)
    for previous in range(number - 2, -1, -1):
        line = lines[previous]
        if not line.strip():
            continue
        if len(line) - len(line.lstrip()) < indent:
            code = line.split("//")[0].rstrip()
            if RESET_IF.match(code) and (code.endswith("begin") or code.endswith(")")):
                return (tokens[0][2], tokens[-1][3], ";")
            return None
    return None


def rtl_candidates(path, source):
    lines = strip_block_comments(source).split("\n")
    header = header_lines(lines)
    candidates = []
    initial = 0
    for number, text in enumerate(lines, 1):
        tokens = tokenize(text)
        if not tokens:
            continue
        first = tokens[0][1]
        if first == "initial" or initial:
            initial += sum(v == "begin" for _, v, _, _ in tokens) - sum(v == "end" for _, v, _, _ in tokens)
            initial = max(initial, 0)
            continue
        if number in header or SIMULATION.search(text):
            continue
        if first in DECLARATION:
            continue
        if len(tokens) > 1 and tokens[0][0] == "ident" and tokens[1][0] == "ident" and first not in (
                "else", "end", "begin", "assign", "always_ff", "always_comb", "always", "case", "if"):
            continue
        sites = rtl_sites(lines, number, tokens)
        if sites:
            candidates.append((number, sites))
    return candidates


# constraints

def load_balls():
    if not os.path.exists(IODB):
        raise SystemExit(f"mutants: missing file {IODB}")
    db = json.load(open(IODB))
    meta = {(m["col"], m["row"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for ball, loc in db["packages"]["CABGA554"].items():
        m = meta.get((loc["col"], loc["row"], loc["pio"]))
        if m:
            balls[ball] = (m["bank"], loc["pio"])
    return balls


def lpf_candidates(source, rng):
    lines = source.split("\n")
    used = set(re.findall(r'SITE\s+"([^"]+)"', source))
    balls = None
    candidates = []
    for number, text in enumerate(lines, 1):
        code = text.split("#")[0]
        m = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(".*)', code)
        if m:
            balls = balls or load_balls()
            bank, pio = balls.get(m.group(2), (None, None))
            choices = sorted(b for b, (k, p) in balls.items() if k != bank and b not in used and p == pio)
            if choices:
                ball = rng.choice(choices)
                new = m.group(1) + ball + m.group(3) + text[len(code):]
                candidates.append((number, {"pin-bank": [(0, len(text), new)]}))
            continue
        m = re.search(r"IO_TYPE=(\w+)", code)
        if m:
            other = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}.get(m.group(1))
            if other:
                candidates.append((number, {"io-type": [(m.start(1), m.end(1), other)]}))
            continue
        m = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+([0-9.]+)", code)
        if m:
            half = float(m.group(1)) / 2
            candidates.append((number, {"frequency": [(m.start(1), m.end(1), f"{half:g}")]}))
    return candidates


# flow settings

LOG_FLAGS = {"-q", "-l", "-v", "--log", "--quiet"}
VALUE_FLAGS = {"-l", "-o", "-p", "-c", "-G", "-top", "-json", "--top", "--json", "--lpf", "--package", "--speed",
               "--seed", "--freq", "--textcfg", "--write"}
TOOLS = ("yosys", "nextpnr-ecp5")


def flag_sites(text, start_at=0):
    sites = []
    words = [(m.start(), m.end(), m.group()) for m in re.finditer(r"\S+", text) if m.start() >= start_at]
    i = 0
    while i < len(words):
        start, end, word = words[i]
        if not re.fullmatch(r"--?[A-Za-z0-9][\w-]*", word) or word in ("-", "--"):
            i += 1
            continue
        has_value = word in VALUE_FLAGS and i + 1 < len(words) and not words[i + 1][2].startswith("-") \
            and words[i + 1][2] not in ("\\", "&&", "||", ";", ">")
        stop = words[i + 1][1] if has_value else end
        if word not in LOG_FLAGS:
            cut_start, cut_end = start, stop
            while cut_end < len(text) and text[cut_end] == " ":
                cut_end += 1
            if cut_end == len(text):
                while cut_start > 0 and text[cut_start - 1] == " ":
                    cut_start -= 1
            sites.append(("drop-flag", cut_start, cut_end, ""))
            value = words[i + 1][2] if has_value else None
            altered = None
            if value and re.fullmatch(r"\d+", value):
                altered = str(int(value) + 1)
            elif value and re.fullmatch(r"\w+=\d+", value):
                name, number = value.split("=")
                altered = f"{name}={int(number) + 1}"
            elif re.fullmatch(r"--(12|25|45|85)k", word):
                altered = {"--12k": "--25k", "--25k": "--45k", "--45k": "--85k", "--85k": "--45k"}[word]
                sites.append(("alter-flag", start, end, altered))
                altered = None
            if altered:
                sites.append(("alter-flag", words[i + 1][0], words[i + 1][1], altered))
        i += 2 if has_value else 1
    return sites


def flow_candidates(path, source):
    lines = source.split("\n")
    candidates = []
    if path.endswith(".tcl"):
        for number, text in enumerate(lines, 1):
            code = text.split("#")[0] if text.lstrip().startswith("#") else text
            m = re.match(r"\s*yosys\s+(\S+)", code)
            if not m or m.group(1) == "tee":
                continue
            sites = flag_sites(code, m.end())
            if sites:
                candidates.append((number, group_sites(sites)))
        return candidates

    logical, owner = [], {}
    current = None
    for number, text in enumerate(lines, 1):
        if current is None:
            current = [number, text]
            logical.append(current)
        else:
            current[1] += " " + text
        owner[number] = current
        if not text.endswith("\\"):
            current = None
    recipes = [l for l in logical if lines[l[0] - 1].startswith("\t") and any(t in l[1] for t in TOOLS)]
    used = set()
    for recipe in recipes:
        used |= set(re.findall(r"\$\((\w+)\)", recipe[1]))
    for number, text in enumerate(lines, 1):
        if text.lstrip().startswith("#"):
            continue
        parent = owner[number]
        m = re.match(r"\s*(\w+)\s*[?:+]?=", lines[parent[0] - 1])
        if parent in recipes:
            sites = flag_sites(text)
        elif m and not text.startswith("\t") and m.group(1) in used:
            start = len(m.group()) if parent[0] == number else 0
            sites = flag_sites(text, start)
        else:
            continue
        if sites:
            candidates.append((number, group_sites(sites)))
    return candidates


def group_sites(sites):
    grouped = {}
    for op, start, end, new in sites:
        grouped.setdefault(op, []).append((start, end, new))
    return grouped


# draw

def area_files(area):
    if area == "flow":
        return list(FLOW_FILES)
    if area in FLOW_FILES:
        return [area]
    if area in RTL_AREAS:
        listed = subprocess.run(["git", "ls-files", area], cwd=ROOT, capture_output=True, text=True).stdout.split()
        return sorted(f for f in listed if f.endswith(".sv"))
    raise SystemExit(f"mutants: unknown area {area}; use flow, one of {', '.join(FLOW_FILES)}, "
                     f"or one of {', '.join(RTL_AREAS)}")


def line_range(text):
    m = re.fullmatch(r"(\d+)-(\d+)", text)
    if not m or int(m.group(1)) > int(m.group(2)):
        raise argparse.ArgumentTypeError(f"line range {text!r} is not FIRST-LAST")
    return int(m.group(1)), int(m.group(2))


def pattern(text):
    try:
        return re.compile(text)
    except re.error as error:
        raise argparse.ArgumentTypeError(f"regular expression {text!r}: {error}")


def restrict(args, path, found, source):
    lines = source.split("\n")
    kept = []
    for number, sites in found:
        if args.lines and not any(first <= number <= last for first, last in args.lines):
            continue
        if args.match and not any(p.search(lines[number - 1]) for p in args.match):
            continue
        kept.append((number, sites))
    return kept


def draw_command(args):
    words = [f"draw --count {args.count} --seed {args.seed} --area {args.area}"]
    words += [f"--file {f}" for f in args.file or []]
    words += [f"--lines {a}-{b}" for a, b in args.lines or []]
    words += [f"--match '{p.pattern}'" for p in args.match or []]
    if args.operator:
        words.append(f"--operator {args.operator}")
    if args.check:
        words.append(f"--check '{args.check}'")
    return " ".join(words)


def draw(args):
    rows, lines = read_table(args.table)
    taken = {(r["file"], r["line"]) for r in rows}
    files = area_files(args.area)
    if not files:
        raise SystemExit(f"mutants: area {args.area} has no tracked files")
    if args.file:
        outside = [f for f in args.file if f not in files]
        if outside:
            raise SystemExit(f"mutants: {', '.join(outside)} not a tracked file of area {args.area}")
        files = [f for f in files if f in args.file]
    if args.lines and len(files) != 1:
        raise SystemExit("mutants: --lines needs exactly one file, named with --file")
    rng = random.Random(f"{args.seed}:{args.area}")
    pool = []
    for path in files:
        source = open(os.path.join(ROOT, path)).read()
        if path.endswith(".lpf"):
            found = lpf_candidates(source, random.Random(f"{args.seed}:{path}"))
        elif path in FLOW_FILES:
            found = flow_candidates(path, source)
        else:
            found = rtl_candidates(path, source)
        if args.operator:
            found = [(number, {args.operator: sites[args.operator]}) for number, sites in found
                     if args.operator in sites]
        found = restrict(args, path, found, source)
        pool += [(path, number, sites) for number, sites in found if (path, number) not in taken]
    if len(pool) < args.count:
        raise SystemExit(f"mutants: area {args.area} has only {len(pool)} free lines for {args.count} rows")

    next_id = max((int(r["id"][1:]) for r in rows), default=0) + 1
    added = []
    for path, number, sites in rng.sample(pool, args.count):
        operator = rng.choice(sorted(sites))
        start, end, new = rng.choice(sites[operator])
        original = open(os.path.join(ROOT, path)).read().split("\n")[number - 1]
        mutated = original[:start] + new + original[end:]
        added.append(dict(id=f"m{next_id:03d}", file=path, line=number, original=original, operator=operator,
                          mutated=mutated, check=args.check or check_for(path, operator), status="drawn"))
        next_id += 1

    with open(args.table, "a") as f:
        if not lines:
            f.write(TABLE_HEAD + "\n" + "\t".join(COLUMNS) + "\n")
        f.write(f"# {draw_command(args)}\n")
        for row in added:
            f.write(format_row(row) + "\n")
            print(f"{row['id']} {row['file']}:{row['line']} {row['operator']} -> {row['check']}")
    return 0


def mark(args):
    rows, _ = read_table(args.table)
    row = next((r for r in rows if r["id"] == args.id), None)
    if row is None or row["status"] != "drawn":
        raise SystemExit(f"mutants: {args.id} is not a drawn row")
    reason = " ".join(args.reason.split())
    set_status(args.table, {args.id: f"equivalent: {reason}"})
    return 0


def apply(args):
    rows, _ = read_table(args.table)
    row = next((r for r in rows if r["id"] == args.id), None)
    if row is None:
        raise SystemExit(f"mutants: no row {args.id}")
    lines = open(os.path.join(ROOT, row["file"])).read().split("\n")
    if row["line"] > len(lines) or lines[row["line"] - 1] != row["original"]:
        raise SystemExit(f"mutants: {args.id}: line {row['line']} of {row['file']} no longer reads as drawn")
    lines[row["line"] - 1] = row["mutated"]
    text = "\n".join(lines)
    if args.rename:
        text, count = re.subn(r"^module\s+\w+", f"module {args.rename}", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"mutants: {row['file']} has no module to rename")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as f:
        f.write(text)
    return 0


# run

def tracked_files(untracked):
    listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, text=True, check=True)
    files = [f for f in listed.stdout.split("\0") if f]
    if untracked:
        others = subprocess.run(["git", "ls-files", "-z", "--others", "--exclude-standard"], cwd=ROOT,
                                capture_output=True, text=True, check=True)
        files += [f for f in others.stdout.split("\0") if f]
    return files


def make_copy(directory, files):
    if os.path.exists(directory):
        shutil.rmtree(directory)
    for path in files:
        source = os.path.join(ROOT, path)
        if not os.path.lexists(source):
            continue
        target = os.path.join(directory, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        else:
            shutil.copy2(source, target)


def shell(command, cwd, log, timeout):
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL",
                                                                      "MAKEOVERRIDES", "BUILD")}
    start = time.time()
    with open(log, "a") as out:
        out.write(f"$ {command}\n")
        out.flush()
        try:
            code = subprocess.run(command, shell=True, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=environment).returncode
        except subprocess.TimeoutExpired:
            out.write(f"time-out after {timeout} s\n")
            code = "time-out"
    return code, time.time() - start


def build_command(path, check):
    if path.startswith("rtl/"):
        return ("verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module slab_top "
                "rtl/lint.vlt tb/models/models.vlt tb/models/ecp5_prims.sv rtl/*/*.sv")
    if path == "flow/synth.tcl":
        return "make --no-print-directory synth BUILD=\"$PWD/build\""
    if path.endswith(".mk"):
        return f"make -n {check} BUILD=\"$PWD/build\" > /dev/null"
    return None


def run_baseline(check, directory, files, timeout):
    make_copy(directory, files)
    log = os.path.join(directory, "check.log")
    code, seconds = shell(f"make --no-print-directory {check} BUILD=\"$PWD/build\"", directory, log, timeout)
    shutil.rmtree(os.path.join(directory, "build"), ignore_errors=True)
    return check, code == 0, seconds


def line_gone(row, tree, files):
    target = os.path.join(tree, row["file"])
    if row["file"] not in files or not os.path.exists(target):
        return "file not in the repository"
    lines = open(target).read().split("\n")
    if row["line"] <= len(lines) and lines[row["line"] - 1] == row["original"]:
        return None
    moved = [i + 1 for i, line in enumerate(lines) if line == row["original"]]
    return f"text now at line {moved[0]}" if len(moved) == 1 else "original text not found once"


def run_builds(commands, directory, files, timeout):
    make_copy(directory, files)
    log = os.path.join(directory, "build.log")
    results = {}
    for command in commands:
        code, _ = shell(command, directory, log, timeout)
        results[command] = code == 0
    shutil.rmtree(os.path.join(directory, "build"), ignore_errors=True)
    return results


def run_mutant(row, directory, files, timeout):
    make_copy(directory, files)
    log = os.path.join(directory, "check.log")
    open(log, "w").close()
    note = line_gone(row, directory, files)
    if note:
        return row, "gone", 0.0, note
    target = os.path.join(directory, row["file"])
    lines = open(target).read().split("\n")
    lines[row["line"] - 1] = row["mutated"]
    with open(target, "w") as f:
        f.write("\n".join(lines))

    start = time.time()
    command = build_command(row["file"], row["check"])
    if command:
        code, _ = shell(command, directory, log, timeout)
        if code != 0:
            return row, "does-not-build", time.time() - start, f"build step exit {code}"
    code, _ = shell(f"make --no-print-directory {row['check']} BUILD=\"$PWD/build\"", directory, log, timeout)
    shutil.rmtree(os.path.join(directory, "build"), ignore_errors=True)
    seconds = time.time() - start
    # the check's own benches time out and fail inside it; this time-out leaves the mutant undecided
    if code == "time-out":
        return row, "undecided", seconds, "time-out"
    return row, "killed" if code != 0 else "survived", seconds, f"check exit {code}"


def run(args):
    rows, _ = read_table(args.table)
    if args.ids:
        wanted = set(args.ids)
        unknown = wanted - {r["id"] for r in rows}
        if unknown:
            print(f"unknown ids: {' '.join(sorted(unknown))}")
            print("0 passed, 1 failed")
            return 1
        rows = [r for r in rows if r["id"] in wanted]
    # a row that survived its check is listed as a miss with its reason, and still runs
    live = [r for r in rows if r["status"] == "drawn" or r["status"].startswith("miss:")]
    work = os.path.abspath(args.build)
    os.makedirs(work, exist_ok=True)
    files = tracked_files(args.untracked)

    for row in rows:
        if row not in live:
            print(f"{'listed':9s} {row['id']} {row['file']}:{row['line']} {row['operator']}: {row['status']}")

    verdicts, baselines, updates = [], {}, {}
    for row in list(live):
        note = line_gone(row, ROOT, files)
        if note:
            verdicts.append((row, "gone", 0.0, note))
            live.remove(row)

    checks = sorted({r["check"] for r in live})
    builds = sorted({build_command(r["file"], r["check"]) for r in live} - {None})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base_jobs = [pool.submit(run_baseline, c, os.path.join(work, "baseline-" + c.replace(" ", "+")), files,
                                 args.timeout) for c in checks]
        build_job = pool.submit(run_builds, builds, os.path.join(work, "baseline-build"), files, args.timeout)
        jobs = [pool.submit(run_mutant, r, os.path.join(work, r["id"]), files, args.timeout) for r in live]
        built = build_job.result()
        for command in builds:
            if not built[command]:
                print(f"{'baseline':9s} build step FAILS unmutated: {command}", flush=True)
        for job in base_jobs:
            check, ok, seconds = job.result()
            baselines[check] = ok
            print(f"{'baseline':9s} {check}: {'passes' if ok else 'FAILS'} unmutated, {seconds:.0f} s", flush=True)
        for job in concurrent.futures.as_completed(jobs):
            verdicts.append(job.result())

    passed = failed = 0
    misses = []
    ran, flow_ran = 0, 0
    results = []
    for row, result, seconds, note in sorted(verdicts, key=lambda v: v[0]["id"]):
        where = f"{row['file']}:{row['line']}"
        if result == "does-not-build" and not built.get(build_command(row["file"], row["check"])):
            ran += 1
            failed += 1
            print(f"{'FAIL':9s} {row['id']} {where} {row['operator']}: the build step fails unmutated, "
                  f"so this mutant is not judged")
            results.append((row, "unjudged", seconds))
            continue
        if result in ("gone", "does-not-build"):
            updates[row["id"]] = result
            print(f"{result:9s} {row['id']} {where} {row['operator']} ({note}), status set in the table")
            results.append((row, result, seconds))
            continue
        ran += 1
        flow_ran += in_flow_area(row["file"])
        if not baselines.get(row["check"]):
            failed += 1
            result = "unjudged"
            print(f"{'FAIL':9s} {row['id']} {where} {row['operator']} {row['check']}: "
                  f"the check fails unmutated, so this mutant is not judged")
        elif result == "killed":
            passed += 1
            print(f"{'killed':9s} {row['id']} {where} {row['operator']} {row['check']} {seconds:.0f} s ({note})")
            if row["status"].startswith("miss:"):
                print(f"listed miss now killed: {row['id']} (set its status back to drawn)")
        elif result == "survived" and row["status"].startswith("miss:"):
            misses.append(row)
            print(f"{'survived':9s} {row['id']} {where} {row['operator']} {row['check']} {seconds:.0f} s, "
                  f"a listed miss")
        elif result == "undecided":
            failed += 1
            print(f"{'FAIL':9s} {row['id']} {where} {row['operator']} {row['check']}: undecided, the check "
                  f"ran past {args.timeout} s")
        else:
            failed += 1
            print(f"{'SURVIVED':9s} {row['id']} {where} {row['operator']} {row['check']} {seconds:.0f} s")
        results.append((row, result, seconds))

    if ran < args.minimum:
        failed += 1
        print(f"FAIL only {ran} mutants ran, at least {args.minimum} are needed")
    if args.need_flow and not flow_ran:
        failed += 1
        print("FAIL no mutant in the constraint and flow area ran")
    set_status(args.table, updates)
    with open(os.path.join(work, "results.tsv"), "w") as f:
        f.write("id\tfile\tline\toperator\tcheck\tresult\tseconds\n")
        for row, result, seconds in results:
            f.write(f"{row['id']}\t{row['file']}\t{row['line']}\t{row['operator']}\t{row['check']}\t{result}\t"
                    f"{seconds:.0f}\n")
    for row in misses:
        print(f"listed miss: {row['id']}: {row['status'][len('miss:'):].strip()}")
    print(f"{passed} passed, {failed} failed" + (f", {len(misses)} listed misses" if misses else ""))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(prog="mutants.py")
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("draw")
    p.add_argument("--count", type=int, required=True)
    p.add_argument("--seed", type=int, required=True)
    p.add_argument("--area", required=True)
    p.add_argument("--operator", choices=RTL_OPERATORS + LPF_OPERATORS + FLOW_OPERATORS,
                   help="draw only lines to which this operator applies, and apply it")
    p.add_argument("--file", action="append", help="draw only from this file of the area (repeatable)")
    p.add_argument("--lines", action="append", type=line_range, metavar="FIRST-LAST",
                   help="draw only from these lines of the one file named (repeatable)")
    p.add_argument("--match", action="append", type=pattern, metavar="REGEX",
                   help="draw only lines whose text matches (repeatable, any may match)")
    p.add_argument("--check", help="make targets to record as the check of the drawn rows, in place of the default")

    p = sub.add_parser("equivalent")
    p.add_argument("--id", required=True)
    p.add_argument("--reason", required=True)

    p = sub.add_parser("apply")
    p.add_argument("--id", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("--rename", help="new name for the first module of the file")

    p = sub.add_parser("run")
    p.add_argument("--ids", nargs="*")
    p.add_argument("--build", default=os.path.join(ROOT, "build", "mutants"))
    p.add_argument("--jobs", type=int, default=3)
    p.add_argument("--timeout", type=int, default=900)
    p.add_argument("--minimum", type=int, default=3)
    p.add_argument("--no-flow-needed", dest="need_flow", action="store_false")
    p.add_argument("--untracked", action="store_true")

    args = parser.parse_args()
    args.table = os.path.abspath(args.table)
    try:
        return {"draw": draw, "equivalent": mark, "apply": apply, "run": run}[args.command](args)
    except (SystemExit, Exception) as error:
        if args.command != "run":
            raise
        print(f"mutants: run stopped: {error!r}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())

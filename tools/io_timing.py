#!/usr/bin/env python3
import argparse
import ast
import gzip
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cdc_check import CheckError, clock_name, trellis_database  # noqa: E402
from pnr_report import ReportError, parse_log  # noqa: E402


class ExtractError(Exception):
    pass


class DocumentError(Exception):
    pass


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


LINK_DATA = bus("link_data", 4)
SDRAM_COMMAND = ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"] + \
    bus("sdram_ba", 2) + bus("sdram_a", 13) + bus("sdram_dqm", 2)
SDRAM_DATA = bus("sdram_dq", 16)
VIDEO_DATA = bus("vid_rgb", 24)
VIDEO_SYNC = ["vid_hs", "vid_vs", "vid_de"]
QSPI_DATA = bus("qspi_io", 4)

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
SYNCHRONISER = re.compile(r"_meta(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$")


class Budget:
    def __init__(self, key, title, document, section, figure_decimals, margin_decimals, figures, checks):
        self.key = key
        self.title = title
        self.document = document
        self.section = section
        self.figure_decimals = figure_decimals
        self.margin_decimals = margin_decimals
        self.figures = figures
        self.checks = checks
        self.kinds = {symbol: kind for symbol, kind, _, _ in figures}


# Every figure and check of the four budget sections, in the documents' own names. The documents
# are the reference: a figure marked assumed or specified is copied here from its document, and the
# document check fails wherever the two part, so neither can change alone.
BUDGETS = [
    Budget("qspi", "Quad-SPI port", "interface.rst", "Host timing", 2, 1, [
        ("tSCK", "specified", "100", "SCLK period"),
        ("tSCLK_HIGH", "specified", "45", "SCLK high time"),
        ("tSCLK_LOW", "specified", "45", "SCLK low time"),
        ("tCSW", "specified", "100", "CS# high between frames"),
        ("tCTRL", "constraint", None, "clk_ctrl period"),
        ("tSCLK_IN", "routed", None, "SCLK pad to its synchronizer"),
        ("tCS_IN", "routed", None, "CS# pad to its synchronizer"),
        ("tIO_IN", "routed", None, "IO pads to their synchronizers"),
        ("tIO_OUT", "routed", None, "IOLOGIC clock to read data at the IO pads"),
        ("tIO_EN", "routed", None, "clk_ctrl edge to IO driven, from io_oe"),
        ("tH_FF", "database", None, "synchronizer hold, with no setup time"),
        ("tV_HOST", "assumed", "0 to 10", "host IO change or release after its SCLK falling edge"),
        ("tSU_HOST", "assumed", "5.0", "host input setup at its SCLK rising edge"),
        ("tH_HOST", "assumed", "2.0", "host input hold at its SCLK rising edge"),
        ("tPCB", "assumed", "1.0", "each trace between host and port"),
        ("tPCB_SKEW", "assumed", "0.5", "trace mismatch between SCLK and any IO line"),
    ], [
        ("IO setup", "tSCLK_IN(min) - tCTRL - (-tSCLK_LOW + tV_HOST(max) + tPCB_SKEW + tIO_IN(max))"),
        ("IO hold", "tSCLK_HIGH + tV_HOST(min) - tPCB_SKEW + tIO_IN(min) - (tSCLK_IN(max) + tCTRL + tH_FF)"),
        ("Read setup", "tSCK - (tSCLK_IN(max) + 3 x tCTRL + tIO_OUT(max)) - 2 x tPCB - tSU_HOST"),
        ("Read setup, late flop", "tSCK - (tSCLK_IN(max) + 4 x tCTRL + tIO_OUT(max)) - 2 x tPCB - tSU_HOST"),
        ("Read hold", "tSCLK_IN(min) + 2 x tCTRL + tIO_OUT(min) + 2 x tPCB - tH_HOST"),
        ("Enable setup", "tSCK + tSCLK_LOW - (tSCLK_IN(max) + 3 x tCTRL + tIO_EN(max)) - 2 x tPCB - tSU_HOST"),
        ("Enable setup, late flop",
         "tSCK + tSCLK_LOW - (tSCLK_IN(max) + 4 x tCTRL + tIO_EN(max)) - 2 x tPCB - tSU_HOST"),
        ("Turnaround", "tSCLK_IN(min) + 2 x tCTRL + tIO_EN(min) - tV_HOST(max)"),
        ("Release", "tCSW - (tCS_IN(max) + 3 x tCTRL + tIO_EN(max))"),
        ("Release, late flop", "tCSW - (tCS_IN(max) + 4 x tCTRL + tIO_EN(max))"),
    ]),
    Budget("sdram", "SDRAM", "sdram.rst", "External timing budget", 2, 2, [
        ("tCK", "constraint", None, "clk_sdram period"),
        ("tCO", "assumed", "2.5 to 4.5", "IOLOGIC output register to pad, LVCMOS33"),
        ("tCO_ROUTED", "routed", None, "IOLOGIC clock to pad on every SDRAM pin"),
        ("tIN", "assumed", "0.8 to 1.5", "pad to IDDRX1F input"),
        ("tIN_ROUTED", "routed", None, "DQ pads to their IDDRX1F"),
        ("tPCB", "assumed", "0.3", "each trace"),
        ("tPCB_SKEW", "assumed", "0.1", "trace mismatch between sdram_clk and any other line"),
        ("tOUTSKEW", "assumed", "0.4", "tCO difference between two pins of one bank"),
        ("tDCD", "assumed", "0.3", "duty-cycle error of the forwarded clock"),
        ("tSU", "assumed", "0.5", "IDDRX1F input setup"),
        ("tH", "assumed", "0.5", "IDDRX1F input hold"),
        ("tEN", "assumed", "4.0", "output enable to driven pad"),
        ("tGSKEW", "assumed", "0.3", "skew of the clk_sdram global network across the SDRAM IOLOGIC cells"),
        ("tSKEW_IO", "routed", None, "largest clock arrival difference between the SDRAM IOLOGIC cells"),
        ("tOE_ROUTE", "routed", None, "dq_enable clock to the 16 DQ tristate controls"),
        ("tFABRIC_OUT", "routed", None, "latest fabric arrival at an SDRAM output register"),
        ("tIS", "assumed", "1.5", "command, address and data setup at the SDRAM"),
        ("tIH", "assumed", "0.8", "command, address and data hold at the SDRAM"),
        ("tAC", "assumed", "6.0", "read data valid after the SDRAM clock at CAS latency 2"),
        ("tOH", "assumed", "2.5", "read data hold after the SDRAM clock"),
    ], [
        ("Output setup", "tCK/2 - tOUTSKEW - tDCD - tPCB_SKEW - tSKEW_IO - tGSKEW - tIS"),
        ("Output hold", "tCK/2 - tOUTSKEW - tDCD - tPCB_SKEW - tSKEW_IO - tGSKEW - tIH"),
        ("DQ enable", "1.5 x tCK - tOE_ROUTE(max) - tEN - tPCB - tSKEW_IO - tGSKEW - tIS"),
        ("Read setup", "3 x tCK - (tCK/2 + tCO(max) + tCK + tAC + 2 x tPCB + tIN(max)) - tSU - tSKEW_IO - tGSKEW"),
        ("Read hold", "tCK/2 + tCO(min) + 2 x tCK + tOH + 2 x tPCB + tIN(min) - 3 x tCK - tH - tSKEW_IO - tGSKEW"),
        ("tCO bounds", "min(tCO_ROUTED(min) - tCO(min), tCO(max) - tCO_ROUTED(max))"),
        ("tIN bounds", "min(tIN_ROUTED(min) - tIN(min), tIN(max) - tIN_ROUTED(max))"),
    ]),
    Budget("link", "Link capture", "link.rst", "Budget", 3, 3, [
        ("T", "constraint", None, "bit time, half the link_clk period"),
        ("s", "assumed", "0.50", "transmitter clock-to-data skew"),
        ("j", "assumed", "0.15", "transmitter jitter, half of 0.3 ns peak to peak"),
        ("b", "assumed", "0.10", "skew between pairs on the board"),
        ("t_su", "database", None, "IDDRX1F setup, DI against the rising CLK edge"),
        ("t_h", "database", None, "IDDRX1F hold, DI against the rising CLK edge"),
        ("t_dly", "assumed", "0.975", "DELAYG in SCLK_CENTERED, 39 taps of 25 ps"),
        ("t_clk", "routed", None, "link_clk pad, its PIO and the route to the primary clock buffer"),
        ("t_pad", "routed", None, "each data pad, its PIO and the route to its IDDRX1F, DELAYG excluded"),
    ], [
        ("Setup", "T/2 - s - j - b - t_su + t_clk(min) - t_pad(max) - t_dly"),
        ("Hold", "T/2 - s - j - b - t_h - t_clk(max) + t_pad(min) + t_dly"),
    ]),
    Budget("video", "Video output", "video.rst", "Output timing", 2, 1, [
        ("tPIX", "constraint", None, "clk_pixel period"),
        ("tCO", "routed", None, "IOLOGIC clock to pad on every video pin"),
        ("tOUTSKEW", "assumed", "0.4", "tCO difference between two pins of the top bank"),
        ("tGSKEW", "assumed", "0.3", "skew of the clk_pixel global network across the video IOLOGIC cells"),
        ("tSKEW_IO", "routed", None, "largest clock arrival difference between the 28 video IOLOGIC cells"),
        ("tDCD", "assumed", "0.3", "duty-cycle error of the forwarded clock"),
        ("tPCB", "assumed", "0.2", "trace mismatch between vid_clk and any data or sync line"),
        ("tSU_RX", "assumed", "2.0", "receiver setup"),
        ("tH_RX", "assumed", "1.0", "receiver hold"),
        ("tFABRIC_OUT", "routed", None, "latest fabric arrival at a video output register"),
    ], [
        ("Setup", "tPIX/2 - tOUTSKEW - tSKEW_IO - tGSKEW - tDCD - tPCB - tSU_RX"),
        ("Hold", "tPIX/2 - tOUTSKEW - tSKEW_IO - tGSKEW - tDCD - tPCB - tH_RX"),
    ]),
]

MARKS = {"assumed": "assumed", "specified": "specified", "routed": "routed", "database": "Trellis database",
         "constraint": "constraint"}
MARK = re.compile(r"\((" + "|".join(MARKS.values()) + r")\)")


def span(values):
    return min(values), max(values)


def ns(value, decimals=3):
    return f"{value:.{decimals}f}"


def ns_range(low, high, decimals=3):
    low_text, high_text = ns(low, decimals), ns(high, decimals)
    return low_text if low_text == high_text else f"{low_text} to {high_text}"


NUMBER = r"-?\d+(?:\.\d+)?"
VALUE = re.compile(rf"({NUMBER})(?: to ({NUMBER}))?")


def decimals_of(text):
    return len(text.partition(".")[2])


def parse_value(text):
    """figures of a table cell ('3.12 to 3.22 ns', '5.0, 2.0 ns', '45 ns min'), each with its decimals"""
    match = re.fullmatch(r"(.*?)\s*ns(?:\s+(?:min|max))?", " ".join(text.split()))
    if not match:
        raise DocumentError(f"unparsed value '{text}'")
    values = []
    for part in match.group(1).split(","):
        number = VALUE.fullmatch(part.strip())
        if not number:
            raise DocumentError(f"unparsed value '{text}'")
        low, high = number.group(1), number.group(2) or number.group(1)
        values.append((float(low), float(high), decimals_of(low), decimals_of(high)))
    return values


def rounding(decimals):
    return 0.5 * 10.0 ** -decimals + 1e-9


def arithmetic_tree(text):
    """an arithmetic cell as a Python expression: tIO_IN(max) becomes tIO_IN__max and 2 x a is 2 * a"""
    source = re.sub(r"\b([A-Za-z]\w*)\((min|max)\)", r"\1__\2", " ".join(text.split()))
    source = re.sub(r"(?<=\S) x (?=\S)", " * ", source)
    try:
        return ast.parse(source, mode="eval").body
    except SyntaxError:
        raise DocumentError(f"unparsed arithmetic '{text}'")


def same_arithmetic(first, second):
    return ast.dump(arithmetic_tree(first)) == ast.dump(arithmetic_tree(second))


def evaluate(text, figures, spread=None):
    """value of an arithmetic cell as an interval, each figure widened by its spread (the rounding of a document)"""
    spread = spread or {}

    def figure(name):
        symbol, _, end = name.partition("__")
        if symbol not in figures:
            raise DocumentError(f"'{symbol}' in '{text}' is not a figure of the budget")
        low, high = figures[symbol]
        if not end and abs(high - low) > 1e-9:
            raise DocumentError(f"'{symbol}' in '{text}' is a range and needs (min) or (max)")
        value = high if end == "max" else low
        widen = spread.get(symbol, 0.0)
        return value - widen, value + widen

    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value), float(node.value)
        if isinstance(node, ast.Name):
            return figure(node.id)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            low, high = walk(node.operand)
            return -high, -low
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            (a, b), (c, d) = walk(node.left), walk(node.right)
            if isinstance(node.op, ast.Add):
                return a + c, b + d
            if isinstance(node.op, ast.Sub):
                return a - d, b - c
            if isinstance(node.op, ast.Div):
                if c <= 0 <= d:
                    raise DocumentError(f"division by a figure that may be zero in '{text}'")
                c, d = 1 / d, 1 / c
            products = [a * c, a * d, b * c, b * d]
            return min(products), max(products)
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id in ("min", "max") \
                and len(node.args) > 1 and not node.keywords:
            pick = min if node.func.id == "min" else max
            values = [walk(argument) for argument in node.args]
            return pick(low for low, _ in values), pick(high for _, high in values)
        raise DocumentError(f"'{ast.unparse(node)}' is not budget arithmetic in '{text}'")

    return walk(arithmetic_tree(text))


BORDER = re.compile(r"=+( +=+)+\s*$")
UNDERLINE = re.compile(r"([=\-~^\"'`#*+])\1+\s*$")


def table_rows(lines, columns):
    rows = []
    for line in lines:
        if not line.strip():
            continue
        cells = []
        for number, start in enumerate(columns):
            end = columns[number + 1] if number + 1 < len(columns) else len(line)
            cells.append(line[start:end].strip())
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def rst_tables(lines):
    """simple tables of a document as (index of the top border, header cells, body rows)"""
    tables = []
    index = 0
    while index < len(lines):
        if not BORDER.match(lines[index]):
            index += 1
            continue
        columns = [match.start() for match in re.finditer(r"=+", lines[index])]
        borders = [index]
        for row in range(index + 1, len(lines)):
            if BORDER.match(lines[row]):
                borders.append(row)
                if len(borders) == 3 or row + 1 == len(lines) or not lines[row + 1].strip():
                    break
        if len(borders) < 2:
            raise DocumentError(f"table at line {index + 1} has no closing border")
        if len(borders) == 2:
            header, body = [], table_rows(lines[index + 1:borders[1]], columns)
        else:
            header = table_rows(lines[index + 1:borders[1]], columns)
            body = table_rows(lines[borders[1] + 1:borders[2]], columns)
        tables.append((index, [" ".join(cell.split()) for cell in header[0]] if header else [], body))
        index = borders[-1] + 1
    return tables


def section_range(lines, title):
    titles = [index for index in range(len(lines) - 1) if lines[index].strip() and
              not lines[index][0].isspace() and not BORDER.match(lines[index]) and
              UNDERLINE.match(lines[index + 1]) and len(lines[index + 1].rstrip()) >= len(lines[index].rstrip())]
    found = [index for index in titles if lines[index].strip() == title]
    if len(found) != 1:
        raise DocumentError(f"{len(found)} sections titled '{title}', expected one")
    following = [index for index in titles if index > found[0]]
    return found[0], following[0] if following else len(lines)


def read_document(path, budget):
    """figures anywhere in the document that the budget names, and the checks of its section"""
    lines = Path(path).read_text().splitlines()
    start, end = section_range(lines, budget.section)
    figures = {}
    checks = {}
    for index, heading, rows in rst_tables(lines):
        inside = start < index < end
        if "Value" in heading and ("Symbol" in heading or "Figure" in heading):
            name_column = heading.index("Symbol" if "Symbol" in heading else "Figure")
            value_column = heading.index("Value")
            source_column = heading.index("Source") if "Source" in heading else None
            for row in rows:
                names = [name.strip() for name in row[name_column].split(",")]
                if not all(name in budget.kinds for name in names):
                    # a table of the budget section may hold no stranger, other tables may
                    if inside and source_column is not None:
                        raise DocumentError(f"'{row[name_column]}' is not a figure of the {budget.title} budget")
                    continue
                values = parse_value(row[value_column])
                if len(values) != len(names):
                    raise DocumentError(f"{row[name_column]} has {len(values)} values")
                mark = None
                if source_column is not None:
                    marks = MARK.findall(row[source_column])
                    if len(marks) != 1:
                        raise DocumentError(f"the source of {row[name_column]} carries {len(marks)} of the marks "
                                            f"{', '.join(f'({mark})' for mark in MARKS.values())}, expected one")
                    mark = marks[0]
                for name, value in zip(names, values):
                    if name in figures:
                        raise DocumentError(f"{name} is given twice")
                    figures[name] = (value, mark)
        elif inside and heading == ["Check", "Arithmetic", "Margin"]:
            for name, arithmetic, margin in rows:
                values = parse_value(margin)
                if len(values) != 1 or values[0][0] != values[0][1]:
                    raise DocumentError(f"margin of {name} is not one figure: '{margin}'")
                if name in checks:
                    raise DocumentError(f"check {name} is given twice")
                checks[name] = (arithmetic, values[0][0], values[0][2])
    return figures, checks


class Run:
    def __init__(self, directory, database, lpf):
        directory = Path(directory)
        for name in ("pnr.log", "report.json", "routed.json.gz"):
            if not (directory / name).is_file():
                raise ExtractError(f"missing {directory / name}")

        self.log = parse_log(directory / "pnr.log")
        with gzip.open(directory / "routed.json.gz", "rt") as handle:
            routed = json.load(handle)
        self.cells = routed["cells"]
        self.nets = routed["nets"]
        self.route = {}
        for net in self.nets.values():
            for cell, port, delay in net["users"]:
                self.route[(cell, port)] = float(delay)

        self.arrival = {}
        report = json.loads((directory / "report.json").read_text())
        if "detailed_net_timings" not in report:
            raise ExtractError("report.json has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
        for entry in report["detailed_net_timings"]:
            try:
                launch = entry["event"]
                for endpoint in entry["endpoints"]:
                    low, high = (float(value) for value in endpoint["delay"])
                    self.arrival[(endpoint["cell"], endpoint["port"])] = (low, high, launch, entry["net"])
            except (KeyError, TypeError, ValueError) as error:
                raise ExtractError(f"unparsed entry in report.json: {json.dumps(entry)[:200]} ({error!r})")

        self.database = json.loads(Path(database).read_text())
        self.io_types = {}
        for line in Path(lpf).read_text().splitlines():
            match = re.match(r'\s*IOBUF\s+PORT\s+"([^"]+)".*\bIO_TYPE=(\w+)', line)
            if match:
                self.io_types[match.group(1)] = match.group(2)

        self.pads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO" and "B" in cell["ports"]:
                self.pads[cell["ports"]["B"][1]] = name

        glbnet_sinks = [delay for net, info in self.nets.items() if net.startswith("$glbnet$")
                        for _, _, delay in info["users"]]
        self.global_delay_modelled = any(delay != 0 for delay in glbnet_sinks)

    def cell_arc(self, key, source, target):
        """min and max of one delay arc in the Trellis speed-7 database, in ns"""
        for entry in self.database.get(key, []):
            if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise ExtractError(f"no {source} to {target} arc for {key} in the Trellis database")

    def pio(self, pin, source, target):
        base = re.sub(r"\[\d+\]$", "", pin)
        io_type = self.io_types.get(pin, self.io_types.get(base))
        if io_type is None:
            raise ExtractError(f"no IO_TYPE for {pin} in the constraints")
        return self.cell_arc(f"PIO:IOTYPE={io_type}", source, target)

    def pad(self, pin):
        if pin not in self.pads:
            raise ExtractError(f"no I/O cell for pin {pin} in routed.json.gz")
        return self.pads[pin]

    def net_of(self, cell, port):
        ports = self.cells[cell]["ports"]
        if port not in ports:
            raise ExtractError(f"cell {cell} has no {port} connection")
        net = ports[port][1]
        if net not in self.nets:
            raise ExtractError(f"net {net} on {cell}.{port} missing from routed.json.gz")
        return net

    def routed(self, cell, port):
        if (cell, port) not in self.route:
            raise ExtractError(f"no routed delay for {cell}.{port}")
        return self.route[(cell, port)]

    def timed(self, cell, port):
        if (cell, port) not in self.arrival:
            raise ExtractError(f"no arrival for {cell}.{port} in report.json")
        return self.arrival[(cell, port)]

    def clock_arrival(self, cell):
        """routed delay from the clock source to the CLK pin of an I/O register, and the source"""
        port = "CLK"
        total = 0.0
        buffers = []
        for _ in range(8):
            net = self.net_of(cell, port)
            total += self.routed(cell, port)
            driver = self.nets[net]["driver"]
            if driver is None:
                raise ExtractError(f"clock net {net} has no driver")
            source, source_port = driver
            kind = self.cells[source]["type"]
            if kind in ("DCCA", "DCSC"):
                buffers.append(source)
                cell, port = source, "CLKI"
            elif kind == "EHXPLLL":
                return total, f"{source}.{source_port}", buffers, None
            elif kind == "TRELLIS_IO":
                pin = self.cells[source]["ports"]["B"][1]
                return total, f"{pin} pad", buffers, self.pio(pin, "PAD", "PADDI")
            else:
                raise ExtractError(f"clock of {cell} comes from {source} ({kind}), not a PLL or a pad")
        raise ExtractError(f"clock path of {cell} does not end at a PLL or a pad")

    def output_register(self, pin):
        pad = self.pad(pin)
        net = self.net_of(pad, "IOLDO")
        driver = self.nets[net]["driver"]
        if driver is None or self.cells[driver[0]]["type"] not in IOLOGIC_TYPES:
            raise ExtractError(f"pin {pin} is not driven by an IOLOGIC output register")
        return driver[0], self.routed(pad, "IOLDO")

    def input_register(self, pin):
        """IOLOGIC that captures a pin, the routed delay to it and any delay line on the way"""
        pad = self.pad(pin)
        cell, port = pad, "O"
        total = 0.0
        delay_lines = []
        for _ in range(4):
            net = self.net_of(cell, port)
            users = self.nets[net]["users"]
            if len(users) != 1:
                raise ExtractError(f"input {pin} fans out to {len(users)} cells before its IOLOGIC")
            user, user_port, delay = users[0]
            total += delay
            kind = self.cells[user]["type"]
            if kind == "DELAYG":
                delay_lines.append(user)
                cell, port = user, "Z"
                continue
            if kind not in IOLOGIC_TYPES or user_port != "PADDI":
                raise ExtractError(f"input {pin} reaches {user}.{user_port} ({kind}), not an IOLOGIC")
            ports = self.cells[user]["ports"]
            if "INDD" in ports and "DI" in ports:
                # a DELAYG packed into the IOLOGIC loops out on INDD and back in on DI
                delay_lines.append(f"{user} (packed)")
                total += self.routed(user, "DI")
            if "RXDATA0" not in ports:
                raise ExtractError(f"IOLOGIC {user} of {pin} has no input register output")
            return user, total, delay_lines
        raise ExtractError(f"input {pin} passes too many cells before its IOLOGIC")

    def synchroniser(self, pin):
        """first register behind a pin in the fabric and the arrival at it"""
        pad = self.pad(pin)
        pending = [self.net_of(pad, "O")]
        found = []
        for _ in range(64):
            if not pending:
                break
            net = pending.pop()
            for user, port, _ in self.nets[net]["users"]:
                kind = self.cells[user]["type"]
                if kind == "TRELLIS_FF":
                    found.append((user, port))
                elif kind == "TRELLIS_COMB":
                    pending += [output for direction, output in self.cells[user]["ports"].values()
                                if direction == "out"]
                else:
                    raise ExtractError(f"input {pin} reaches {user} ({kind}) before a register")
        if len(found) != 1:
            raise ExtractError(f"input {pin} reaches {len(found)} registers, expected one synchroniser")
        cell, port = found[0]
        if not SYNCHRONISER.search(cell):
            raise ExtractError(f"input {pin} is first registered in {cell}, which is not a synchroniser")
        low, high, launch, _ = self.timed(cell, port)
        if launch != "<async>":
            raise ExtractError(f"arrival at {cell}.{port} is timed from {launch}, not from the pad")
        return cell, low, high

    def launch_register(self, pad, port):
        """register that drives a pad input, through at most one LUT"""
        net = self.net_of(pad, port)
        for _ in range(2):
            driver = self.nets[net]["driver"]
            if driver is None:
                raise ExtractError(f"net {net} on {pad}.{port} has no driver")
            kind = self.cells[driver[0]]["type"]
            if kind == "TRELLIS_FF":
                return driver[0]
            inputs = [name for name, (direction, _) in self.cells[driver[0]]["ports"].items() if direction == "in"]
            if kind != "TRELLIS_COMB" or len(inputs) != 1:
                raise ExtractError(f"{pad}.{port} is driven through {driver[0]} ({kind}), not from a register")
            net = self.net_of(driver[0], inputs[0])
        raise ExtractError(f"{pad}.{port} is more than one LUT from a register")

    def period(self, clock):
        if clock not in self.log["clocks"]:
            raise ExtractError(f"clock {clock} not timed in pnr.log")
        return 1000.0 / self.log["clocks"][clock]["target"]


def output_pins(run, pins, forwarded):
    """per pin: clock arrival, IOLOGIC clock to pad and the latest fabric arrival at the output register"""
    rows = []
    for pin in pins:
        register, route = run.output_register(pin)
        clock, source, _, _ = run.clock_arrival(register)
        register_low, register_high = run.cell_arc("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
        pad_low, pad_high = run.pio(pin, "PADDO", "PAD")
        fabric = None
        if not forwarded:
            own_clock = clock_name(run.net_of(register, "CLK"))
            arrivals = [run.timed(register, port) for port in ("TXDATA0", "TXDATA1")]
            for _, _, launch, net in arrivals:
                if clock_name(launch.partition(" ")[2]) != own_clock:
                    raise ExtractError(f"{net} into {register} is launched by {launch}, not by {own_clock}")
            fabric = max(high for _, high, _, _ in arrivals)
        rows.append({
            "pin": pin, "register": register, "clock": clock, "source": source, "route": route,
            "out_low": register_low + route + pad_low, "out_high": register_high + route + pad_high,
            "fabric": fabric,
        })
    return rows


def group_row(label, rows):
    clock_low, clock_high = span([row["clock"] for row in rows])
    pad_low = min(row["clock"] + row["out_low"] for row in rows)
    pad_high = max(row["clock"] + row["out_high"] for row in rows)
    fabric = [row["fabric"] for row in rows if row["fabric"] is not None]
    return (f"| {label} | {len(rows)} | {ns_range(clock_low, clock_high)} | "
            f"{ns_range(*span([row['route'] for row in rows]))} | {ns_range(pad_low, pad_high)} | "
            f"{ns(max(fabric)) if fabric else 'constant'} |")


OUTPUT_HEADER = ["| Pins | Count | Clock at IOLOGIC (ns) | IOLOGIC to pad route (ns) | Clock edge to pad (ns) | "
                 "Latest fabric arrival at TXDATA (ns) |", "|---|---|---|---|---|---|"]


def output_figures(rows):
    """IOLOGIC clock to pad, clock arrival difference and latest fabric arrival over a group of output pins"""
    arrivals = [row["clock"] for row in rows]
    fabric = [row["fabric"] for row in rows if row["fabric"] is not None]
    return ((min(row["out_low"] for row in rows), max(row["out_high"] for row in rows)),
            (max(arrivals) - min(arrivals),) * 2, (max(fabric),) * 2)


def link_section(run, figures, problems):
    lines = ["## Link", ""]
    rows = []
    for pin in LINK_DATA:
        register, data_route, delay_lines = run.input_register(pin)
        clock, source, buffers, clock_pad = run.clock_arrival(register)
        data_pad = run.pio(pin, "PAD", "PADDI")
        if clock_pad is None:
            raise ExtractError(f"clock of {register} comes from {source}, not the link_clk pad")
        rows.append((pin, register, data_route, delay_lines, clock, source, buffers, clock_pad, data_pad))

    lines += ["| Lane | IDDRX1F | Delay line | Pad to D route (ns) | Pad to D with PIO (ns) | "
              "Clock pad to CLK route (ns) | Clock pad to CLK with PIO (ns) | D minus CLK (ns) |",
              "|---|---|---|---|---|---|---|---|"]
    for pin, register, data_route, delay_lines, clock, source, buffers, clock_pad, data_pad in rows:
        data_total = data_route + data_pad[1]
        clock_total = clock + clock_pad[1]
        lines.append(f"| {pin} | {register} | {', '.join(delay_lines) or 'none'} | {ns(data_route)} | "
                     f"{ns_range(data_route + data_pad[0], data_total)} | {ns(clock)} | "
                     f"{ns_range(clock + clock_pad[0], clock_total)} | {ns(data_total - clock_total)} |")
        if not delay_lines:
            problems.append(f"link: {pin} reaches its IDDRX1F without a DELAYG, and the budget counts t_dly")
    lines.append("")
    buffers = sorted({name for row in rows for name in row[6]})
    lines.append(f"The lane clock reaches the IDDRX1F cells from {rows[0][5]} through {', '.join(buffers) or 'no buffer'}. "
                 "The delay of the clock buffer itself, and of any DELAYG taps, is not in the routed figures.")
    lines.append("")
    figures["T"] = (run.period("link_clk") / 2,) * 2
    figures["t_clk"] = (min(row[4] + row[7][0] for row in rows), max(row[4] + row[7][1] for row in rows))
    figures["t_pad"] = (min(row[2] + row[8][0] for row in rows), max(row[2] + row[8][1] for row in rows))
    return lines


def sdram_section(run, figures, problems):
    lines = ["## SDRAM", ""]
    clock_rows = output_pins(run, ["sdram_clk"], forwarded=True)
    command_rows = output_pins(run, SDRAM_COMMAND, forwarded=False)
    data_rows = output_pins(run, SDRAM_DATA, forwarded=False)
    every = clock_rows + command_rows + data_rows
    period = run.period("clk_sdram")

    lines += OUTPUT_HEADER
    lines.append(group_row("sdram_clk (ODDRX1F, D0 = 0, D1 = 1)", clock_rows))
    lines.append(group_row("command, address and DQM", command_rows))
    lines.append(group_row("DQ write data", data_rows))
    lines.append("")
    lines.append(f"Every SDRAM output register is clocked from {', '.join(sorted({row['source'] for row in every}))}. "
                 f"Launches into TXDATA are timed against the {ns(period)} ns clk_sdram period.")
    lines.append("")

    enables = []
    launches = set()
    for pin in SDRAM_DATA:
        pad = run.pad(pin)
        low, high, _, _ = run.timed(pad, "T")
        enables.append((low, high))
        launches.add(run.launch_register(pad, "T"))
    enable_low = min(low for low, _ in enables)
    enable_high = max(high for _, high in enables)
    tristate = run.pio("sdram_dq[0]", "PADDT", "PAD")

    captures = []
    for pin in SDRAM_DATA:
        register, route, delay_lines = run.input_register(pin)
        pad_low, pad_high = run.pio(pin, "PAD", "PADDI")
        captures.append((route + pad_low, route + pad_high, delay_lines))
    if any(delay_lines for _, _, delay_lines in captures):
        raise ExtractError("a DQ input passes a delay line, which the budget does not allow for")

    lines += ["| Path | Routed figure (ns) | With PIO cell (ns) | From |", "|---|---|---|---|",
              f"| DQ output enable to the 16 tristate controls | {ns_range(enable_low, enable_high)} | "
              f"{ns_range(enable_low + tristate[0], enable_high + tristate[1])} | {', '.join(sorted(launches))} |",
              f"| DQ pad to IDDRX1F | {ns_range(min(c[0] for c in captures), max(c[1] for c in captures))} | "
              f"| PIO and routed PADDI |",
              ""]

    out, skew, _ = output_figures(every)
    figures["tCK"] = (period, period)
    figures["tCO_ROUTED"] = out
    figures["tIN_ROUTED"] = (min(c[0] for c in captures), max(c[1] for c in captures))
    figures["tSKEW_IO"] = skew
    figures["tOE_ROUTE"] = (enable_low, enable_high)
    figures["tFABRIC_OUT"] = output_figures(command_rows + data_rows)[2]
    return lines


def video_section(run, figures, problems):
    lines = ["## Video", ""]
    clock_rows = output_pins(run, ["vid_clk"], forwarded=True)
    data_rows = output_pins(run, VIDEO_DATA, forwarded=False)
    sync_rows = output_pins(run, VIDEO_SYNC, forwarded=False)
    every = clock_rows + data_rows + sync_rows
    period = run.period("clk_pixel")
    lines += OUTPUT_HEADER
    lines.append(group_row("vid_clk (ODDRX1F, D0 = 0, D1 = 1)", clock_rows))
    lines.append(group_row("vid_rgb", data_rows))
    lines.append(group_row("vid_hs, vid_vs, vid_de", sync_rows))
    lines.append("")
    lines.append(f"Every video output register is clocked from {', '.join(sorted({row['source'] for row in every}))}. "
                 f"Launches into TXDATA are timed against the {ns(period)} ns clk_pixel period.")
    lines.append("")
    out, skew, _ = output_figures(every)
    figures["tPIX"] = (period, period)
    figures["tCO"] = out
    figures["tSKEW_IO"] = skew
    figures["tFABRIC_OUT"] = output_figures(data_rows + sync_rows)[2]
    return lines


def qspi_section(run, figures, problems):
    lines = ["## Quad-SPI", "",
             "| Pin | Synchroniser | Pad to register, routed (ns) | With PIO (ns) |", "|---|---|---|---|"]
    inputs = {}
    clocks = set()
    for pin in ["qspi_sclk", "qspi_cs_n"] + QSPI_DATA:
        register, low, high = run.synchroniser(pin)
        clocks.add(run.net_of(register, "CLK"))
        pad_low, pad_high = run.pio(pin, "PAD", "PADDI")
        inputs[pin] = (low + pad_low, high + pad_high)
        lines.append(f"| {pin} | {register} | {ns_range(low, high)} | {ns_range(low + pad_low, high + pad_high)} |")
    lines.append("")

    # read data
    rows = output_pins(run, QSPI_DATA, forwarded=False)
    clocks |= {run.net_of(row["register"], "CLK") for row in rows}
    if len(clocks) != 1:
        raise ExtractError(f"the IO output registers and the synchronisers are clocked from {', '.join(sorted(clocks))}, "
                           "not from one network")
    lines += OUTPUT_HEADER
    lines.append(group_row("qspi_io (ODDRX1F, D0 = D1)", rows))
    lines.append("")
    lines.append(f"The IO output registers and the synchronisers hang on one clock network ({clock_name(clocks.pop())}, "
                 f"from {', '.join(sorted({row['source'] for row in rows}))}). tIO_OUT starts at the clock pin of the "
                 "output registers, as tIO_EN and the synchroniser arrivals start at the clock pins of theirs, so the "
                 "clock route shown, common to all of them, is left out.")
    lines.append("")

    # enables
    lines += ["| Pin | Enable register | Output enable, routed (ns) | With PIO (ns) |", "|---|---|---|---|"]
    enables = []
    for pin in QSPI_DATA:
        pad = run.pad(pin)
        launch = run.launch_register(pad, "T")
        enable_low, enable_high, _, _ = run.timed(pad, "T")
        tristate_low, tristate_high = run.pio(pin, "PADDT", "PAD")
        enables.append((enable_low + tristate_low, enable_high + tristate_high))
        lines.append(f"| {pin} | {launch} | {ns_range(enable_low, enable_high)} | "
                     f"{ns_range(enable_low + tristate_low, enable_high + tristate_high)} |")
    lines.append("")
    figures["tCTRL"] = (run.period("clk_ctrl"),) * 2
    figures["tSCLK_IN"] = inputs["qspi_sclk"]
    figures["tCS_IN"] = inputs["qspi_cs_n"]
    figures["tIO_IN"] = (min(inputs[pin][0] for pin in QSPI_DATA), max(inputs[pin][1] for pin in QSPI_DATA))
    figures["tIO_OUT"] = (min(row["out_low"] for row in rows), max(row["out_high"] for row in rows))
    figures["tIO_EN"] = (min(low for low, _ in enables), max(high for _, high in enables))
    return lines


SECTIONS = {"link": link_section, "sdram": sdram_section, "video": video_section, "qspi": qspi_section}


def database_figures(path):
    """figures of the budgets that come from the Trellis speed-7 database"""
    cells = json.loads(Path(path).read_text())

    def timing(key, pin, kind):
        values = [max(entry[kind]) for entry in cells.get(key, []) if entry.get("type") == "SetupHold" and
                  entry["pin"] in pin and entry["clock"] == ["posedge", "CLK"]]
        if not values:
            raise ExtractError(f"no {kind} time of {key} pin {' or '.join(pin)} in the Trellis database")
        return (max(values) / 1000.0,) * 2

    return {
        "qspi": {"tH_FF": timing("SLOGICB", ("M0", "M1", "DI0", "DI1"), "hold")},
        "link": {"t_su": timing("IOLOGIC:MODE=IDDRX1F", ("DI",), "setup"),
                 "t_h": timing("IOLOGIC:MODE=IDDRX1F", ("DI",), "hold")},
    }


class Tally:
    def __init__(self):
        self.results = []

    def add(self, passed, text, shown=False):
        self.results.append((passed, text, shown))

    def fail(self, text):
        self.add(False, text)

    def failures(self):
        return [text for passed, text, _ in self.results if not passed]


def constant_figures(budget):
    return {symbol: parse_value(f"{text} ns")[0][:2] for symbol, _, text, _ in budget.figures if text is not None}


def figure_text(low, high, low_decimals, high_decimals):
    low_text, high_text = ns(low, low_decimals), ns(high, high_decimals)
    return f"{low_text} ns" if low_text == high_text else f"{low_text} to {high_text} ns"


def evaluate_budgets(figures, tally):
    """margin of every check, from the figures of a run or of the documents"""
    margins = {}
    for budget in BUDGETS:
        missing = [symbol for symbol in budget.kinds if symbol not in figures[budget.key]]
        for name, arithmetic in budget.checks:
            label = f"{budget.title}, {name}"
            if missing:
                tally.fail(f"{label}: not computed, {', '.join(missing)} missing")
                continue
            margin = evaluate(arithmetic, figures[budget.key])[0]
            margins[(budget.key, name)] = margin
            tally.add(margin >= 0, f"{label}: margin {ns(margin)} ns", shown=True)
    return margins


def compare_document(budget, path, figures, margins, tally, from_run):
    """a budget section against the tool: figures, marks, arithmetic and margins"""
    try:
        document, checks = read_document(path, budget)
    except (OSError, DocumentError) as error:
        tally.fail(f"{path}: {error}")
        return
    spread = {}
    own = dict(figures)
    for symbol, kind, _, _ in budget.figures:
        if symbol not in document:
            tally.fail(f"{path}: {symbol} not found")
            continue
        (low, high, low_decimals, high_decimals), mark = document[symbol]
        shown = figure_text(low, high, low_decimals, high_decimals)
        if mark is not None and mark != MARKS[kind]:
            tally.fail(f"{path}: {symbol} is marked ({mark}), the budget takes it as ({MARKS[kind]})")
            continue
        if kind in ("routed", "constraint") and not from_run:
            own[symbol] = (low, high)
            spread[symbol] = rounding(max(low_decimals, high_decimals))
            continue
        if symbol not in figures:
            tally.fail(f"{path}: {symbol} {shown} not compared, no figure for it")
            continue
        expected_low, expected_high = figures[symbol]
        if kind in ("assumed", "specified"):
            agree = abs(low - expected_low) < 1e-9 and abs(high - expected_high) < 1e-9
            expected = figure_text(expected_low, expected_high, low_decimals, high_decimals)
        else:
            agree = abs(low - expected_low) <= rounding(low_decimals) and \
                abs(high - expected_high) <= rounding(high_decimals)
            expected = figure_text(expected_low, expected_high, 3, 3)
        source = "the run" if kind in ("routed", "constraint") else \
            "the database" if kind == "database" else "the tool"
        tally.add(agree, f"{path}: {symbol} {shown} against {expected} of {source}")

    for name in checks:
        if name not in dict(budget.checks):
            tally.fail(f"{path}: check '{name}' is not a check of the {budget.title} budget")
    for name, arithmetic in budget.checks:
        if name not in checks:
            tally.fail(f"{path}: check '{name}' not found")
            continue
        text, margin, decimals = checks[name]
        try:
            if not same_arithmetic(text, arithmetic):
                tally.fail(f"{path}: {name} reads '{text}', the tool computes '{arithmetic}'")
                continue
            if from_run:
                if (budget.key, name) not in margins:
                    tally.fail(f"{path}: {name} margin {ns(margin, decimals)} ns not compared, no margin from the run")
                    continue
                low = high = margins[(budget.key, name)]
            else:
                low, high = evaluate(arithmetic, own, spread)
                margins[(budget.key, name)] = evaluate(arithmetic, own)[0]
        except DocumentError as error:
            tally.fail(f"{path}: {name}: {error}")
            continue
        agree = margin + rounding(decimals) >= low and margin - rounding(decimals) <= high
        tally.add(agree, f"{path}: {name} margin {ns(margin, decimals)} ns against {ns_range(low, high)} ns")


def figure_rows(budget, figures):
    rows = []
    for symbol, kind, text, description in budget.figures:
        if text is not None:
            value = f"{text} ns"
        elif symbol in figures:
            value = f"{ns_range(*figures[symbol], budget.figure_decimals)} ns"
        else:
            value = "missing"
        rows.append([symbol, value, f"{description} ({MARKS[kind]})"])
    return rows


def check_rows(budget, margins):
    return [[name, arithmetic, f"{ns(margins[(budget.key, name)], budget.margin_decimals)} ns"
             if (budget.key, name) in margins else "not computed"] for name, arithmetic in budget.checks]


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def write_sections(folder, figures, margins):
    """the budget sections in the documents' form, one file per document"""
    folder.mkdir(parents=True, exist_ok=True)
    for budget in BUDGETS:
        lines = [budget.section, "-" * len(budget.section), ""]
        lines += rst_table(["Symbol", "Value", "Source"], figure_rows(budget, figures[budget.key]))
        lines.append("")
        lines += rst_table(["Check", "Arithmetic", "Margin"], check_rows(budget, margins))
        (folder / budget.document).write_text("\n".join(lines) + "\n")


def budget_record(figures, margins):
    lines = ["## Budgets", ""]
    for budget in BUDGETS:
        lines += [f"### {budget.title} (doc/{budget.document}, {budget.section})", "",
                  "| Symbol | Value | Source |", "|---|---|---|"]
        lines += [f"| {' | '.join(row)} |" for row in figure_rows(budget, figures[budget.key])]
        lines += ["", "| Check | Arithmetic | Margin | Result |", "|---|---|---|---|"]
        for name, arithmetic, margin in check_rows(budget, margins):
            passed = margins.get((budget.key, name), -1) >= 0
            lines.append(f"| {name} | {arithmetic} | {margin} | {'pass' if passed else 'FAIL'} |")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="external interface budgets of a nextpnr-ecp5 run")
    parser.add_argument("run", nargs="?", help="run directory with pnr.log, report.json and routed.json.gz")
    parser.add_argument("--revision", help="netlist hash or commit of the run")
    parser.add_argument("--lpf", default="constraints/slab.lpf")
    parser.add_argument("--database", help="Trellis speed-7 cells.json")
    parser.add_argument("--docs", help="folder of the documents whose budget sections are compared")
    parser.add_argument("--out", help="markdown record to write")
    parser.add_argument("--rst", help="folder to write the budget sections into, one file per document")
    args = parser.parse_args()
    if args.run is None and args.docs is None:
        parser.error("give a run, --docs or both")
    if args.run is not None and args.out is not None and args.revision is None:
        parser.error("the record of a run needs --revision")
    if args.rst is not None and args.run is None:
        parser.error("--rst writes the figures of a run, so it needs one")

    tally = Tally()
    figures = {budget.key: constant_figures(budget) for budget in BUDGETS}
    lines = [f"# Budget sections of {args.docs}", ""]
    try:
        for key, found in database_figures(args.database or trellis_database()).items():
            figures[key].update(found)
        if args.run is not None:
            run = Run(args.run, args.database or trellis_database(), args.lpf)
    except (OSError, ValueError, KeyError, ExtractError, ReportError, CheckError) as error:
        print(f"io_timing: {error}")
        print("io-timing: 0 passed, 1 failed")
        return 1

    margins = {}
    if args.run is not None:
        lines = [f"# I/O timing of {Path(args.run).name}", "",
                 f"Written by tools/io_timing.py from the routed run `{args.run}` ({args.revision}), from its "
                 "pnr.log, report.json and routed.json.gz. Routes are nextpnr's routed delays. PIO and IOLOGIC "
                 "cell delays are the minimum and maximum of the Trellis speed-7 database, and every path starts at "
                 "the clock source (PLL output or clock pad).", ""]
        if not run.global_delay_modelled:
            lines += ["nextpnr gives every sink of a global clock network a routed delay of 0.000 ns, so a clock "
                      "arrival below is the delay up to the global buffer only. The skew of the global network "
                      "itself is not in these figures.", ""]
        problems = []
        for budget in sorted(BUDGETS, key=lambda budget: list(SECTIONS).index(budget.key)):
            try:
                lines += SECTIONS[budget.key](run, figures[budget.key], problems)
            except (ExtractError, KeyError, ValueError, TypeError) as error:
                tally.fail(f"{budget.title}: {error}")
        for problem in problems:
            tally.fail(problem)
        margins = evaluate_budgets(figures, tally)
        lines += budget_record(figures, margins)

    if args.docs is None:
        lines += ["The budget sections of the documents were not compared with this run.", ""]
        print("documents: not compared")
    else:
        compared = Tally()
        for budget in BUDGETS:
            compare_document(budget, Path(args.docs) / budget.document, figures[budget.key], margins, compared,
                             args.run is not None)
        if args.run is None:
            for budget in BUDGETS:
                for name, _ in budget.checks:
                    if (budget.key, name) in margins:
                        margin = margins[(budget.key, name)]
                        compared.add(margin >= 0, f"{budget.title}, {name}: margin {ns(margin)} ns in the document",
                                     shown=True)
        failures = compared.failures()
        lines += ["## Documents", "",
                  f"The budget sections of {', '.join(budget.document for budget in BUDGETS)} in `{args.docs}` "
                  f"were compared with {'this run' if args.run else 'themselves and the tool'}: "
                  f"{len(compared.results) - len(failures)} of {len(compared.results)} comparisons pass.", ""]
        lines += [f"- {text}" for text in failures]
        lines.append("")
        tally.results += compared.results

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    if args.rst:
        write_sections(Path(args.rst), figures, margins)

    for passed, text, shown in tally.results:
        if shown or not passed:
            print(f"{'' if passed else 'FAIL '}{text}")
    failures = tally.failures()
    print(f"io-timing: {len(tally.results) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"io_timing: crashed: {error!r}")
        print("io-timing: 0 passed, 1 failed")
        sys.exit(1)

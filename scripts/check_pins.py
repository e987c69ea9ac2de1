#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Pin table check against the device database
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "constraints" / "pins.tsv"
CASES = ROOT / "tests" / "cases"

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_DATABASE = "/usr/local/share/trellis/database"

COLUMNS = ["port", "pin", "bank", "vccio", "direction", "standard",
           "complement", "role", "frequency", "attributes"]

# Bank voltage that each standard needs
STANDARD_VCCIO = {
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
    "LVDS":     "2.5",
}
DIFFERENTIAL = {"LVDS"}

# True LVDS output buffers exist on the A pin of left and right side banks
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
DIRECTIONS = {"in": "input", "out": "output", "inout": "inout"}


class PinError(Exception):
    def __init__(self, rule, text):
        super().__init__(f"{rule}: {text}")
        self.rule = rule


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def database_file():
    base = Path(os.environ.get("TRELLIS_DB", DEFAULT_DATABASE))
    path = base / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise PinError("database", f"{path} not found (set TRELLIS_DB to the Trellis database)")
    return path


def load_package():
    data = json.loads(database_file().read_text())
    if PACKAGE not in data.get("packages", {}):
        raise PinError("database", f"package {PACKAGE} missing from the database")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = metadata.get(key, {})
        pins[name] = {
            "bank": info.get("bank"),
            "function": info.get("function", ""),
            "dqs": info.get("dqs", ""),
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
        }
    by_site = {(v["row"], v["col"], v["pio"]): k for k, v in pins.items()}
    for info in pins.values():
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[info["pio"]]
        info["pair"] = by_site.get((info["row"], info["col"], partner))
    return pins


def load_table(path):
    rows = []
    header = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise PinError("format", f"{path}:{number}: header must be {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise PinError("format", f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, (f.strip() for f in fields)))
        row["line"] = number
        rows.append(row)
    if header is None:
        raise PinError("format", f"{path}: no header line")
    return rows


def port_bits_from_json(path, top="gte_top"):
    data = json.loads(Path(path).read_text())
    module = data.get("modules", {}).get(top)
    if module is None:
        raise PinError("ports", f"{path}: module {top} not found")
    bits = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        upto = port.get("upto", 0)
        direction = port["direction"]
        if width == 1 and not re.search(r"\[", name) and offset == 0 and \
                not _is_vector(module, name):
            bits[name] = direction
            continue
        for i in range(width):
            index = offset + (width - 1 - i if upto else i)
            bits[f"{name}[{index}]"] = direction
    return bits


def _is_vector(module, name):
    net = module.get("netnames", {}).get(name, {})
    return len(net.get("bits", [])) > 1


def port_bits_from_rtl(top_file):
    """Ports of gte_top, read as the whole-design synthesis reads the RTL."""
    listing = ROOT / "rtl" / "design.f"
    models = sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
    for path in (Path(top_file), listing):
        if not path.is_file():
            raise PinError("ports", f"{path} not found")
    if not models:
        raise PinError("ports", "no primitive models in sim/ecp5")
    blackboxes = " ".join(f"--blackboxed-module {m.stem}" for m in models)
    with tempfile.TemporaryDirectory() as work:
        out = Path(work) / "top.json"
        script = (f"read_slang -I rtl -f {listing} {' '.join(str(m) for m in models)} "
                  f"--top gte_top {blackboxes}; hierarchy -top gte_top; write_json {out}")
        try:
            proc = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True,
                                  text=True)
        except FileNotFoundError:
            raise PinError("ports", "yosys not found")
        if proc.returncode != 0 or not out.is_file():
            raise PinError("ports", "yosys could not read the top level:\n" + proc.stderr[-2000:])
        return port_bits_from_json(out)


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check(rows, pins, ports):
    errors = []

    def error(rule, row, text):
        where = f"line {row['line']} ({row['port']})" if row else "table"
        errors.append(PinError(rule, f"{where}: {text}"))

    # Ports and directions
    seen_ports = {}
    for row in rows:
        if row["port"] in seen_ports:
            error("port-twice", row, f"port also on line {seen_ports[row['port']]}")
        seen_ports[row["port"]] = row["line"]
        if row["port"] not in ports:
            error("port-unknown", row, "no such port bit in gte_top")
        elif DIRECTIONS.get(row["direction"]) != ports[row["port"]]:
            error("direction", row, f"direction {row['direction']}, gte_top has {ports[row['port']]}")
    for name in sorted(set(ports) - set(seen_ports)):
        errors.append(PinError("port-missing", f"port bit {name} has no pin"))

    # Pins, banks and standards
    used = {}
    bank_vccio = {}
    for row in rows:
        pin = row["pin"]
        info = pins.get(pin)
        if row["standard"] in ("", "-"):
            error("standard", row, "no I/O standard")
            continue
        if row["standard"] not in STANDARD_VCCIO:
            error("standard", row, f"unknown I/O standard {row['standard']}")
            continue
        if info is None:
            error("pin-unknown", row, f"pin {pin} is not in {DEVICE} {PACKAGE}")
            continue
        if str(info["bank"]) != row["bank"]:
            error("bank", row, f"pin {pin} is in bank {info['bank']}, table says {row['bank']}")

        for name in (pin, row["complement"]):
            if name in ("", "-"):
                continue
            if name in used:
                error("pin-twice", row, f"pin {name} also used on line {used[name]}")
            used[name] = row["line"]

        bank = row["bank"]
        if bank in bank_vccio and bank_vccio[bank][0] != row["vccio"]:
            error("vccio", row, f"bank {bank} at {row['vccio']} V here, "
                                f"{bank_vccio[bank][0]} V on line {bank_vccio[bank][1]}")
        bank_vccio.setdefault(bank, (row["vccio"], row["line"]))
        if STANDARD_VCCIO[row["standard"]] != row["vccio"]:
            error("vccio", row, f"{row['standard']} needs {STANDARD_VCCIO[row['standard']]} V, "
                                f"bank {bank} is at {row['vccio']} V")

        if row["standard"] in DIFFERENTIAL:
            if row["complement"] != info["pair"]:
                error("lvds-pair", row, f"complement of {pin} is {info['pair']}, "
                                        f"table says {row['complement']}")
            if info["pio"] not in ("A", "C"):
                error("lvds-pair", row, f"{pin} is the complement pin of its pair")
            if row["direction"] != "in":
                if info["pio"] != "A" or info["bank"] not in LVDS_OUTPUT_BANKS:
                    error("lvds-output", row, f"{pin} (PIO {info['pio']}, bank {info['bank']}) "
                                              "has no true LVDS output buffer")
        elif row["complement"] not in ("", "-"):
            error("lvds-pair", row, "complement given for a single-ended standard")

        if row["role"] == "clock":
            function = info["function"]
            if not (re.match(r"PCLKT\d_\d$", function) or re.match(r"\w+_GPLL\dT_IN$", function)):
                error("clock-pin", row, f"{pin} ({function or 'no function'}) is neither a "
                                        "PCLK nor a PLL input pin")
        elif row["role"] != "signal":
            error("format", row, f"role {row['role']} is neither clock nor signal")
        if row["role"] == "clock" and not re.match(r"^\d+(\.\d+)?$", row["frequency"]):
            error("format", row, "a clock needs its frequency in MHz")
        if row["role"] != "clock" and row["frequency"] != "-":
            error("format", row, "a frequency is given for a signal that is not a clock")

        for attribute in row["attributes"].split():
            if attribute != "-" and not re.match(r"^[A-Z_]+=[A-Z0-9_.]+$", attribute):
                error("format", row, f"attribute {attribute} is not NAME=VALUE")

    return errors


# ----------------------------------------------------------------------------
# Bad-case run
# ----------------------------------------------------------------------------
def expected_rule(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"#\s*expect:\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


def run_bad_cases(pins, ports):
    cases = sorted(CASES.glob("pins_bad_*.tsv"))
    if not cases:
        print("FAIL no tests/cases/pins_bad_*.tsv found")
        return False
    ok = True
    for path in cases:
        rule = expected_rule(path)
        try:
            rules = {e.rule for e in check(load_table(path), pins, ports)}
        except PinError as error:
            rules = {error.rule}
        if rule is None:
            print(f"FAIL {path.name}: no '# expect:' line")
            ok = False
        elif rule in rules:
            print(f"PASS {path.name}: rejected by {rule}")
        else:
            print(f"FAIL {path.name}: expected {rule}, got {sorted(rules) or 'no error'}")
            ok = False
    return ok


def main():
    parser = argparse.ArgumentParser(description="Check the pin table against the device database.")
    parser.add_argument("table", nargs="?", default=str(TABLE))
    parser.add_argument("--ports-json", help="Yosys JSON holding gte_top, instead of reading the RTL")
    parser.add_argument("--top", default=str(ROOT / "rtl" / "top" / "gte_top.sv"))
    parser.add_argument("--bad-cases", action="store_true",
                        help="check that every tests/cases/pins_bad_*.tsv is rejected by its rule")
    args = parser.parse_args()

    # Exit 1 when the check cannot run, 3 when the table breaks a rule
    try:
        pins = load_package()
        ports = port_bits_from_json(args.ports_json) if args.ports_json else port_bits_from_rtl(args.top)
    except PinError as error:
        print(f"FAIL {error}")
        return 1
    if args.bad_cases:
        return 0 if run_bad_cases(pins, ports) else 3
    try:
        errors = check(load_table(args.table), pins, ports)
    except PinError as error:
        print(f"FAIL {error}")
        return 3
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 3
    print(f"PASS {args.table}: {len(ports)} port bits, every rule holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())

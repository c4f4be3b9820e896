#!/usr/bin/env python3
import argparse
import csv
import re
import sys

HEADING = re.compile(r"^(=+|-+)$")


class MapError(Exception):
    pass


# LIST TABLES
# Each table is returned with the section it stands in and its rows of cell texts.
def list_tables(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    tables = []
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and HEADING.match(lines[index + 1]) and line.strip() and not HEADING.match(line):
            section = line.strip()
        if not line.startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        while index < len(lines) and (lines[index].strip().startswith(":") or not lines[index].strip()):
            index += 1
        rows = []
        while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
            text = lines[index].rstrip()
            if text == "   * -" or text.startswith("   * - "):
                rows.append([text[7:].strip()])
            elif text == "     -" or text.startswith("     - "):
                rows[-1].append(text[7:].strip())
            elif text.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + text.strip()).strip()
            elif text.strip():
                break
            index += 1
        tables.append((section, rows))
    return tables


def plain(text):
    return text.replace("``", "").strip()


def section_tables(tables, section):
    found = [rows for name, rows in tables if name == section]
    if not found:
        raise MapError(f"no table under the section {section!r}")
    return found


# REGISTER MAP
def registers(path):
    tables = list_tables(path)
    ports = None
    for row in section_tables(tables, "Top ports")[0][1:]:
        if plain(row[0]) == "rx_valid":
            ports = int(row[2])
    if not ports:
        raise MapError("the top ports table gives no width of rx_valid")

    register_table, field_table = section_tables(tables, "Register map")[:2]
    header = [plain(cell) for cell in register_table[0]]
    expected = ["Offset", "Name", "Access", "Reset", "Write response", "Side effects"]
    if header != expected:
        raise MapError(f"register map columns are {header}, expected {expected}")

    fields = {}
    current = None
    for row in field_table[1:]:
        if len(row) != 3:
            raise MapError(f"field row {row} has {len(row)} cells")
        if row[0]:
            current = plain(row[0])
        if current is None or not row[1]:
            raise MapError(f"field row {row} names no register or bits")
        fields.setdefault(current, []).append((row[1], plain(row[2])))

    rows = []
    for row in register_table[1:]:
        if len(row) != len(expected) or not all(row):
            raise MapError(f"register row {row} leaves a column empty")
        offset, name, access, reset, response, effects = [plain(cell) for cell in row]
        if name not in fields:
            raise MapError(f"register {name} has no field in the field table")
        per_port = re.fullmatch(r"(0x[0-9A-F]+) \+ 0x10p", offset)
        if per_port:
            copies = [(f"{name}[{port}]", int(per_port.group(1), 16) + 0x10 * port) for port in range(ports)]
        elif re.fullmatch(r"0x[0-9A-F]+", offset):
            copies = [(name, int(offset, 16))]
        else:
            raise MapError(f"register {name} has an unreadable offset {offset!r}")
        for copy, address in copies:
            for bits, field in fields[name]:
                rows.append([f"0x{address:03X}", copy, access, reset, response, effects, bits, field])
    unused = sorted(set(fields) - {plain(row[1]) for row in register_table[1:]})
    if unused:
        raise MapError(f"fields of registers not in the map: {', '.join(unused)}")
    return rows


# TAP
def tap(path):
    with open(path) as handle:
        text = handle.read()
    width = re.search(r"with\s+a\s+(\d+)-bit\s+instruction\s+register", text)
    capture = re.search(r"Capture-IR\s+loads\s+([01]+)", text)
    reset = re.search(r"Test-Logic-Reset\s+selects\s+(\w+)", text)
    if not (width and capture and reset):
        raise MapError("the TAP section gives no instruction length, Capture-IR value or reset instruction")
    length = int(width.group(1))

    tables = section_tables(list_tables(path), "TAP")
    instruction_table = tables[0]
    if [plain(cell) for cell in instruction_table[0]] != ["IR", "Instruction", "DR bits", "Contents"]:
        raise MapError(f"unexpected TAP table columns {instruction_table[0]}")
    field_tables = {}
    for table in tables[1:]:
        title = plain(table[0][0])
        if not title.endswith(" DR bits") or [plain(cell) for cell in table[0][1:]] != ["Capture", "Update"]:
            raise MapError(f"unexpected TAP field table {table[0]}")
        field_tables[title[:-len(" DR bits")]] = table[1:]

    rows = [["IR", "", str(length), f"{length - 1}:0", capture.group(1), "instruction", f"{reset.group(1)} after Test-Logic-Reset"]]
    for opcode, name, bits, contents in [[plain(cell) for cell in row] for row in instruction_table[1:]]:
        code = re.match(r"[01]+", opcode)
        if not code or len(code.group(0)) != length or not bits.isdigit():
            raise MapError(f"TAP instruction {name} has opcode {opcode!r} and length {bits!r}")
        note = "" if opcode == code.group(0) else f"opcodes {opcode}"
        if contents == "see below":
            if name not in field_tables:
                raise MapError(f"TAP instruction {name} has no field table")
            covered = 0
            for field_bits, field_capture, field_update in [[plain(cell) for cell in row] for row in field_tables.pop(name)]:
                high, _, low = field_bits.partition(":")
                covered += int(high) - int(low or high) + 1
                rows.append([name, code.group(0), bits, field_bits, field_capture, field_update, note])
            if covered != int(bits):
                raise MapError(f"the fields of {name} cover {covered} bits, not {bits}")
        else:
            value = re.match(r"(0x[0-9A-F]+): (.*)", contents) or re.match(r"captures ([01])()", contents)
            if not value:
                raise MapError(f"TAP instruction {name} has no capture value in {contents!r}")
            note = "; ".join(part for part in (note, value.group(2)) if part)
            rows.append([name, code.group(0), bits, f"{int(bits) - 1}:0", value.group(1), "", note])
    if field_tables:
        raise MapError(f"field tables without an instruction: {', '.join(field_tables)}")
    if reset.group(1) not in {row[0] for row in rows}:
        raise MapError(f"the reset instruction {reset.group(1)} is not in the table")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("interface")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--tap", required=True)
    args = parser.parse_args()
    try:
        register_rows = registers(args.interface)
        tap_rows = tap(args.interface)
    except (MapError, OSError) as error:
        print(f"interface_maps: {error}")
        return 1

    with open(args.registers, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["offset", "register", "access", "reset", "write_response", "side_effects", "bits", "field"])
        writer.writerows(register_rows)
    with open(args.tap, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["register", "opcode", "length", "bits", "capture", "update", "note"])
        writer.writerows(tap_rows)
    print(f"interface_maps: {len(register_rows)} register fields, {len(tap_rows)} TAP rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())

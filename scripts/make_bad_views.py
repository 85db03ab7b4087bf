#!/usr/bin/env python3
# Broken copies of the views

import argparse
import re
import shutil
import sys


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


def cut(text, pattern, what):
    match = re.search(pattern, text, re.M | re.S)
    if match is None:
        sys.exit(f"make_bad_views: no {what} to remove")
    print(f"make_bad_views: removed {what}, {match.group(0).rstrip(chr(10)).count(chr(10)) + 1} line(s)")
    return text[:match.start()] + text[match.end():]


def bad_odb(source, target, port):
    # Keep the first half of the file, as a copy cut short would
    with open(source, "rb") as data:
        head = data.read()
    with open(target, "wb") as out:
        out.write(head[: len(head) // 2])
    print(f"make_bad_views: kept {len(head) // 2} of {len(head)} bytes")


def bad_def(source, target, port):
    # Drop the input buffer of the port from the components
    text = read(source)
    write(target, cut(text, rf"^ *- input_port_buffer_{port} [^;]*;\n", f"component input_port_buffer_{port}"))


def bad_netlist(source, target, port):
    # Turn the port into an output
    text = read(source)
    pattern = rf"^(\s*)input(\s+{re.escape(port)};)$"
    if re.search(pattern, text, re.M) is None:
        sys.exit(f"make_bad_views: no input {port} declared")
    write(target, re.sub(pattern, r"\1output\2", text, count=1, flags=re.M))
    print(f"make_bad_views: declared {port} as an output")


def bad_sdc(source, target, port):
    # Misspell the port where the constraints name it
    text = read(source)
    wrong = port[:-1]
    if re.search(rf"\b{re.escape(port)}\b", text) is None:
        sys.exit(f"make_bad_views: {port} is not named in {source}")
    write(target, re.sub(rf"\b{re.escape(port)}\b", wrong, text))
    print(f"make_bad_views: named {port} as {wrong}")


def bad_lef(source, target, port):
    # Delete the pin of the port
    text = read(source)
    name = re.escape(port)
    write(target, cut(text, rf"^  PIN {name}\n.*?^  END {name}\n", f"pin {port}"))


def bad_liberty(source, target, port):
    # Delete the setup arc of the port
    text = read(source)
    pin = re.search(rf'^    pin\("{re.escape(port)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if pin is None:
        sys.exit(f"make_bad_views: no pin {port}")
    body = cut(pin.group(0), r"^      timing\(\) \{\n(?:(?!^      \}\n).)*?timing_type : setup_rising;.*?^      \}\n",
               f"the setup arc of {port}")
    write(target, text[:pin.start()] + body + text[pin.end():])


def bad_spef(source, target, port):
    # Delete the parasitics of the first net with a load
    text = read(source)
    write(target, cut(text, r"^\*D_NET [^\n]*\n\*CONN\n[^*]*\*[IP] [^\n]*\n\*[IP] .*?^\*END\n\n?",
                      "the first net that has a load"))


def bad_gds(source, target, port):
    # Empty the SRAM's own layout, as a merge without its GDS would leave it
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    cell = layout.cell(port)
    if cell is None:
        sys.exit(f"make_bad_views: no cell {port}")
    cell.clear()
    layout.write(target)
    print(f"make_bad_views: emptied cell {port}")


def bad_spares(source, target, spare):
    # Flip the state of one spare, as a map written before a fix would show it
    lines = read(source).split("\n")
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "spare" and len(fields) > 9 and fields[2] == spare:
            state = "used" if fields[9] == "free" else "free"
            print(f"make_bad_views: listed {spare} as {state}, not {fields[9]}")
            fields[9] = state
            lines[number] = "\t".join(fields)
            write(target, "\n".join(lines))
            return
    sys.exit(f"make_bad_views: no spare {spare} in {source}")


KINDS = {"odb": bad_odb, "def": bad_def, "netlist": bad_netlist, "sdc": bad_sdc, "lef": bad_lef,
         "liberty": bad_liberty, "spef": bad_spef, "gds": bad_gds, "spares": bad_spares}


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a view for the self-test.")
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--name", default="rsp_ready", help="port, cell or spare to break")
    args = parser.parse_args()
    if args.source == args.target:
        sys.exit("make_bad_views: the copy must not overwrite the view")
    KINDS[args.kind](args.source, args.target, args.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())

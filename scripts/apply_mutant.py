#!/usr/bin/env python3
"""Write one mutant of a source file: a text that stands exactly once, replaced.

Usage: apply_mutant.py LIST NAME SOURCE OUTPUT

LIST holds one mutant a line, three fields split by ' @@ ' (name, text, replacement); '#' starts a
comment line and '\\n' in a field stands for a line break. Exits 2 when the list or the mutant can't
be used: an unparsed line, a name given twice or not found, a text found other than once, or a
replacement equal to the text.
"""
import sys


def fail(message):
    print(f"apply_mutant: {message}")
    sys.exit(2)


def read_list(path):
    mutants = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(" @@ ")
            if len(fields) != 3 or not all(f.strip() for f in fields):
                fail(f"{path}:{number}: not three fields split by ' @@ '")
            name, old, new = (f.strip().replace("\\n", "\n") for f in fields)
            if name in mutants:
                fail(f"{path}:{number}: mutant {name} given twice")
            if old == new:
                fail(f"{path}:{number}: mutant {name} replaces a text by itself")
            mutants[name] = (old, new)
    if not mutants:
        fail(f"{path}: no mutants")
    return mutants


def main():
    if len(sys.argv) == 3 and sys.argv[2] == "--names":
        print("\n".join(read_list(sys.argv[1])))
        return
    if len(sys.argv) != 5:
        fail("usage: apply_mutant.py LIST NAME SOURCE OUTPUT, or LIST --names")
    list_path, name, source, output = sys.argv[1:]
    mutants = read_list(list_path)
    if name not in mutants:
        fail(f"no mutant {name} in {list_path}")
    old, new = mutants[name]
    text = open(source).read()
    count = text.count(old)
    if count != 1:
        fail(f"mutant {name}: its text stands {count} times in {source}, not once")
    with open(output, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"apply_mutant: {name} written to {output}")


if __name__ == "__main__":
    main()

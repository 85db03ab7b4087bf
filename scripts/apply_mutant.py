#!/usr/bin/env python3
"""Write one mutant of a source file: a text that stands exactly once, replaced.

Usage: apply_mutant.py LIST NAME SOURCE OUTPUT, or LIST --names

LIST holds one mutant a line, three fields split by ' @@ ' (name, text, replacement), or four where
the mutant names its file (name, file, text, replacement); '#' starts a comment line and '\\n' in a
field stands for a line break. SOURCE and OUTPUT are files for a mutant of three fields and folders
for one of four, whose file is read from SOURCE and written into OUTPUT. Exits 2 when the list or
the mutant can't be used: an unparsed line, a name given twice or not found, a file named outside
its folder, a text found other than once, or a replacement equal to the text.
"""
import os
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
            if len(fields) not in (3, 4) or not all(f.strip() for f in fields):
                fail(f"{path}:{number}: not three or four fields split by ' @@ '")
            fields = [f.strip().replace("\\n", "\n") for f in fields]
            name, old, new = fields[0], fields[-2], fields[-1]
            target = fields[1] if len(fields) == 4 else None
            if name in mutants:
                fail(f"{path}:{number}: mutant {name} given twice")
            if target is not None and (os.path.isabs(target) or ".." in target.split("/")):
                fail(f"{path}:{number}: mutant {name} names a file outside its folder")
            if old == new:
                fail(f"{path}:{number}: mutant {name} replaces a text by itself")
            mutants[name] = (target, old, new)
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
    target, old, new = mutants[name]
    if target is not None:
        if not os.path.isdir(source) or not os.path.isdir(output):
            fail(f"mutant {name} names its file, so {source} and {output} must be folders")
        source = os.path.join(source, target)
        output = os.path.join(output, target)
    elif os.path.isdir(source):
        fail(f"mutant {name} names no file, so {source} must be a file")
    if not os.path.isfile(source):
        fail(f"mutant {name}: no file {source}")
    text = open(source).read()
    count = text.count(old)
    if count != 1:
        fail(f"mutant {name}: its text stands {count} times in {source}, not once")
    with open(output, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"apply_mutant: {name} written to {output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Rename the modules of a revision

import pathlib
import re
import shutil
import sys

USAGE = "usage: prefix_rtl.py SOURCE OUT PREFIX LIST"

DECLARATION = re.compile(r'^\s*(?:module|macromodule|primitive|interface|package)\s+(?:automatic\s+|static\s+)?([A-Za-z_][\w$]*)',
                         re.MULTILINE)


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    prefix = sys.argv[3]
    listing = pathlib.Path(sys.argv[4])

    # the design and the cell models that it instantiates
    files = sorted((source / 'rtl').rglob('*.v')) + sorted((source / 'rtl').rglob('*.sv'))
    files += sorted((source / 'tb' / 'models').glob('*.v'))
    if not files:
        sys.exit(f'prefix: no RTL under {source}')

    texts = {path: path.read_text() for path in files}
    names = {}
    for path, text in texts.items():
        for name in DECLARATION.findall(text):
            if name in names and names[name] != path:
                sys.exit(f'prefix: {name} is declared in {names[name]} and {path}')
            names[name] = path
    if 'margay_rxa' not in names:
        sys.exit(f'prefix: no module margay_rxa under {source}')
    clashes = [name for name in names if name.startswith(prefix)]
    if clashes:
        sys.exit(f'prefix: modules already start with {prefix}: {" ".join(clashes)}')

    # one pass, longest names first, whole identifiers only
    pattern = re.compile(r'(?<![\w$`])(' + '|'.join(sorted(map(re.escape, names), key=len, reverse=True)) + r')(?![\w$])')

    if out.exists():
        shutil.rmtree(out)
    written = []
    for path, text in texts.items():
        target = out / path.relative_to(source)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
        written.append(target.absolute())

    # every declaration in the copy carries the prefix
    for target in written:
        for name in DECLARATION.findall(target.read_text()):
            if not name.startswith(prefix):
                sys.exit(f'prefix: {target} still declares {name}')

    listing.write_text(''.join(f'{target}\n' for target in written))
    print(f'prefix: {len(names)} modules of {source} renamed {prefix}*, {len(written)} files in {out}')


if __name__ == '__main__':
    main()

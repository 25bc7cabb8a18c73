#!/usr/bin/env python3
# Black boxes from module headers

import re
import sys

HEADER = re.compile(r'^module\s.*?\);', re.S | re.M)


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: blackbox.py FILE ...')
    boxes = []
    for path in sys.argv[1:]:
        headers = HEADER.findall(open(path).read())
        if not headers:
            sys.exit(f'blackbox: no module header in {path}')
        boxes += ['(* blackbox *)\n' + header + '\nendmodule\n' for header in headers]
    sys.stdout.write('\n'.join(boxes))


if __name__ == '__main__':
    main()

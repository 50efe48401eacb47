#!/usr/bin/env python3
"""Write the frozen check's exceptions of the ECO's top from the ECO's
list of the cells that it removed or moved, the registers that it added or
removed and the clock buffers that it added (build/eco/reports/frozen.txt)."""
import re
import sys

listing, config = sys.argv[1], sys.argv[2]
KINDS = ('removed', 'moved', 'added_register', 'removed_register', 'added_clock_cell')

names = []
for line in open(listing):
    kind, name = line.split()
    name = name.replace('\\', '')
    if kind in KINDS and name not in names:
        names.append(name)
    elif kind not in KINDS:
        sys.exit(f'{listing}: unknown kind {kind}')
if not names:
    sys.exit(f'{listing} lists no change')

text = open(config).read()
begin = '# except: written by scripts/eco_frozen.py from the ECO stage\'s list\n'
body = 'except = [\n' + ''.join(f'    "{name}",\n' for name in sorted(names)) + ']\n'
pattern = re.compile(re.escape(begin) + r'except = \[.*?\]\n', re.S)
if pattern.search(text):
    text = pattern.sub(lambda match: begin + body, text)
elif 'except = []\n' in text:
    text = text.replace('except = []\n', begin + body, 1)
else:
    sys.exit(f'{config} has no except list to write')
open(config, 'w').write(text)
print(f'{len(names)} exceptions written to {config}')

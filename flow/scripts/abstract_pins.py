"""Move each obstruction that overlaps exactly one pin on its layer into that pin's port.

Such a shape is the pin's own metal, usually the first segment of its wire inside the block.
Left as an obstruction it covers the pin, and the top's router finds no access point there.

An obstruction that overlaps two or more pins and lies wholly inside their column (the x span
that the pins share, at the block's edge) is dropped. The abstract of run B31 has seven such
slivers on M4, 5 nm wide (x = 154.356 to 154.361 um) and up to 0.94 um long, across runs of
neighbouring crossbar pins; B31's routed metal holds nothing there (every M4 wire of the bank
that reaches the edge ends at x = 154.356 um, in its DEF), so they come from the abstract's
merging of shapes, not from metal. Left in, one of them took the last access point of
rd_line[375] in all four banks of the top (DRT-0073, run T30).
"""
import re
import sys


def rect(line):
    match = re.match(r'\s*RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)', line)
    return tuple(map(float, match.groups())) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pins = {}
for match in re.finditer(r'  PIN (\S+)\n(.*?)  END \1\n', text, re.S):
    layer = None
    for line in match.group(2).split('\n'):
        layer_match = re.match(r'\s*LAYER (\S+)', line)
        if layer_match:
            layer = layer_match.group(1)
        shape = rect(line)
        if shape and layer:
            pins.setdefault(layer, []).append((match.group(1), shape))
if not pins:
    sys.exit(f'abstract_pins: no pin shapes in {source}')

start = text.index('  OBS')
end = text.index('  END', start)
kept = []
moved = {}
dropped = []
layer = None
for line in text[start:end].split('\n'):
    layer_match = re.match(r'\s*LAYER (\S+)', line)
    if layer_match:
        layer = layer_match.group(1)
        kept.append(line)
        continue
    shape = rect(line)
    if shape and layer in pins:
        owners = [(name, pin) for name, pin in pins[layer] if overlaps(shape, pin)]
        if len(owners) == 1:
            moved.setdefault(owners[0][0], []).append((layer, shape))
            continue
        if len(owners) > 1 and all(pin[0] <= shape[0] and shape[2] <= pin[2] for _, pin in owners):
            dropped.append((layer, shape, [name for name, _ in owners]))
            continue
    kept.append(line)

text = text[:start] + '\n'.join(kept) + text[end:]
for name, shapes in moved.items():
    port = re.compile(r'(  PIN ' + re.escape(name) + r'\n.*?    PORT\n)', re.S)
    lines = ''.join(f'      LAYER {layer} ;\n        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n'
                    for layer, (x0, y0, x1, y1) in shapes)
    text, count = port.subn(lambda match: match.group(1) + lines, text, count=1)
    if count != 1:
        sys.exit(f'abstract_pins: no port for pin {name}')

open(target, 'w').write(text)
print(f'abstract_pins: {sum(len(shapes) for shapes in moved.values())} shapes moved into the ports of {len(moved)} pins')
for layer, (x0, y0, x1, y1), names in dropped:
    print(f'abstract_pins: dropped {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} inside the column of {len(names)} pins ({names[0]} to {names[-1]})')

#!/usr/bin/env python3
"""Copy a SPEF without the first net that reaches a port.

Bad input for stitch_spef.py, which must then stop, since a partition pin
that the top's file names has no partition net to join.
Usage: drop_port_net.py SPEF_IN SPEF_OUT
"""

import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
blocks = text.split("*D_NET ")
kept = [blocks[0]]
dropped = None
for block in blocks[1:]:
    if dropped is None and "\n*P " in block.split("*CAP")[0]:
        dropped = block.split()[0]
        continue
    kept.append(block)
if dropped is None:
    sys.exit("drop_port_net: no net reaches a port")
with open(target, "w") as handle:
    handle.write("*D_NET ".join(kept))
print(f"drop_port_net: dropped net {dropped}")

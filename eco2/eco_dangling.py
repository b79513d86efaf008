# Router input without dangling nets

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))

from openroad import Design, Tech
from eco_wires import say, fail

SOURCE = os.environ["ECO_CONNECTED"]
OUT = os.environ["ECO_ROUTER_INPUT"]

tech = Tech()
design = Design(tech)
design.readDb(SOURCE)
block = design.getBlock()
say(f"read {SOURCE}")

# Take the pins off nets that have no wire and nothing to join
# Release 1.4 left the old driver of frame bit 41 on a net of its own. The
# router would take such a net for one to route and stop at its pin
# (DRT-0222). Only the router's copy loses the pins; the change keeps them.
dropped = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getWire() is not None:
        continue
    terms = list(net.getITerms())
    if len(terms) + len(net.getBTerms()) > 1:
        continue
    for term in terms:
        term.getInst().setDoNotTouch(False)
        term.disconnect()
    dropped.append(net.getName())
for name in dropped:
    say(f"{name}: no wire and one pin, left out of the router's copy")
if len(dropped) > 8:
    fail(f"{len(dropped)} dangling nets, more than the earlier change can have left")

design.writeDb(OUT)
say(f"wrote {OUT}")
sys.stdout.flush()
os._exit(0)

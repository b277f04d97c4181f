#!/usr/bin/env python3
"""Move one instance pin to another net in a DEF, in place: def_move_pin.py DEF INSTANCE PIN NET

A test input: the ECO's fault entries rewire a cell outside the ECO's mapping with it.
"""
import re
import sys

path, instance, pin, target = sys.argv[1:5]
text = open(path).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"def_move_pin: no NETS section in {path}")
escaped = instance.replace("[", "\\[").replace("]", "\\]")
token = f"( {escaped} {pin} )"
nets = text[start:end]
if nets.count(token) != 1:
    sys.exit(f"def_move_pin: {instance} {pin} is on {nets.count(token)} nets in {path}")
nets = nets.replace(token, "", 1)
header = re.search(r"\n\s*- " + re.escape(target) + r"\s", nets)
if not header:
    sys.exit(f"def_move_pin: no net {target} in {path}")
nets = nets[:header.end()] + token + " " + nets[header.end():]
open(path, "w").write(text[:start] + nets + text[end:])
print(f"def_move_pin: {instance} {pin} moved to {target} in {path}")

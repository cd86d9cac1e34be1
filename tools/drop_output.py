#!/usr/bin/env python3
import re
import sys

# usage: drop_output.py PORT < netlist.v > copy.v
# The port leaves the header of every module that declares it, and its declaration becomes a wire,
# so whatever drove it stays but is no longer compared.
port = sys.argv[1]
text = sys.stdin.read()
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
if not declaration.search(text):
    sys.exit(f"no output {port} in the netlist")

text = declaration.sub(r"\1wire\2", text)
text = re.sub(r"(\bmodule\s+\S+\s*\()([^;]*?)(\)\s*;)",
              lambda match: match.group(1) + re.sub(r"\s*,\s*" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\s*,\s*", "", match.group(2)) + match.group(3),
              text)
sys.stdout.write(text)

#!/usr/bin/env python3
# Netlist without some outputs

import re
import sys

source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()

# Find the top's header
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"remove_ports: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")

# Drop the ports from the header
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declare each dropped output as a wire, so that its drivers stay connected
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port}")

open(target, "w").write(text)
print(f"remove_ports: {target} without {' '.join(ports)}")

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text)
if count != 1:
    sys.exit(f"{source}: output {port} declared {count} times")
open(target, "w").write(text)

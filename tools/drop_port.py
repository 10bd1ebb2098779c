"""Copy a flat netlist with one output port turned into a plain wire."""
import re
import sys

source, port, target = sys.argv[1:]
text = open(source).read()
head, rest = text.split(");", 1)
head = re.sub(rf",\s*{port}\b", "", head)
head = re.sub(rf"\b{port}\s*,\s*", "", head)
rest = re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{port}\s*;", r"\1wire\2 " + port + ";", rest, count=1, flags=re.M)
open(target, "w").write(head + ");" + rest)

"""A corrupted copy of a level's Liberty: cut short in the middle of a group
(truncated), or with every delay of the arcs into tx0_valid 50 ps longer
(delayed)."""

import re
import sys

mode, source, output = sys.argv[1:4]
text = open(source).read()


def later(match):
    return '"' + ",".join("%.2f" % (float(value) + 50.0) for value in match.group(1).split(",")) + '"'


if mode == "truncated":
    cut = text.index("timing()", len(text) // 2)
    text = text[:cut + len("timing() {")]
elif mode == "delayed":
    start = text.index('pin("tx0_valid")')
    end = start + re.compile(r"\n    (pin|bus)\(").search(text, start).start() - start
    lines = []
    in_delay = False
    for line in text[start:end].split("\n"):
        if re.search(r"\b(cell_rise|cell_fall)\(", line):
            in_delay = True
        elif in_delay and line.strip() == "}":
            in_delay = False
        if in_delay:
            line = re.sub(r'"([-\d.,]+)"', later, line)
        lines.append(line)
    text = text[:start] + "\n".join(lines) + text[end:]
else:
    sys.exit("mode must be truncated or delayed")

open(output, "w").write(text)

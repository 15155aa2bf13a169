# Reading of the detailed router's DRC report

import re

HEADER = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*?)\s*$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.e]+),\s*([-\d.e]+)\s*\) - \(\s*([-\d.e]+),\s*([-\d.e]+)\s*\) on Layer (\S+)\s*$")
SOURCE = re.compile(r"(net|iterm|bterm|inst|obstruction):(\S*)")


def read_report(path):
    marks = []
    mark = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = HEADER.match(line)
            sources = SOURCES.match(line)
            box = BOX.match(line)
            if header:
                mark = {"type": header.group(1), "sources": [], "line": number}
                marks.append(mark)
            elif sources and mark is not None:
                text = sources.group(1)
                found = SOURCE.findall(text)
                if SOURCE.sub("", text).strip():
                    raise ValueError(f"{path}:{number}: unread source in '{text}'")
                mark["sources"] = found
            elif box and mark is not None:
                mark["box"] = tuple(float(value) for value in box.group(1, 2, 3, 4))
                mark["layer"] = box.group(5)
            else:
                raise ValueError(f"{path}:{number}: unread line '{line.rstrip()}'")
    for mark in marks:
        if "box" not in mark:
            raise ValueError(f"{path}:{mark['line']}: mark without a box")
    return marks

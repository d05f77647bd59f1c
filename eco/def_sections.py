"""DEF sections and net entries as text."""


def read_def(path):
    with open(path) as stream:
        return stream.read()


def section(text, name):
    """Return a section from its head line to its END line, or None."""
    start = text.find(f"\n{name} ")
    if start < 0:
        return None
    end = text.find(f"\nEND {name}\n", start)
    if end < 0:
        raise ValueError(f"section {name} has no end")
    return text[start + 1:end + len(name) + 6]


def net_entries(text):
    """Yield (name, entry) for each entry of a NETS or SPECIALNETS section, the entry as its lines."""
    name = None
    lines = []
    for line in text.splitlines(keepends=True):
        if line.startswith("    - ") or line.startswith("END "):
            if name is not None:
                yield name, "".join(lines)
            name = line.split()[1] if line.startswith("    - ") else None
            lines = [line]
        elif name is not None:
            lines.append(line)
    if name is not None:
        yield name, "".join(lines)

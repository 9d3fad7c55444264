"""Plants a mutant as text replacements, each of which must match exactly once."""

import sys


def plant(target, name, pairs):
    with open(target) as stream:
        text = stream.read()
    for old, new in pairs:
        found = text.count(old)
        if found != 1:
            print(f"{target}: the text of mutant {name} occurs {found} times, not once", file=sys.stderr)
            return 1
        text = text.replace(old, new)
    with open(target, "w") as stream:
        stream.write(text)
    return 0

# The NETS section of a DEF, one entry a net

import re

NET_START = re.compile(r"\s*-\s+(\S+)")


def net_entries(path):
    """Each net of the NETS section as (name, lines), in file order. The
    name keeps the DEF's escapes."""
    entries = []
    in_nets = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = NET_START.match(line)
            if start:
                entries.append((start.group(1), [line]))
            elif entries:
                entries[-1][1].append(line)
    return entries

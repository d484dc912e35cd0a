# ---------------------------------------------------------------------------
# check_items.py   Shared helpers of the own check scripts
# ---------------------------------------------------------------------------

import re

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def listed(names, count=4):
    names = sorted(names)
    return ": " + " ".join(names[:count]) + (" ..." if len(names) > count else "") if names else ""


# Settings of flow/config.mk, continuation lines joined
def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings

#!/usr/bin/env python3
"""Print the core clock period (ps) that a sign-off configuration gives its functional mode."""
import sys
import tomllib

with open(sys.argv[1], "rb") as config_file:
    config = tomllib.load(config_file)
for mode in config.get("mode", []):
    if mode.get("name") == "func":
        print(mode.get("vars", {}).get("CORE_PERIOD_PS", ""))
        break

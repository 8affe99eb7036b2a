#!/usr/bin/env python3
"""Power settings of a sign-off configuration and the files it includes, for
the flow's own drop analysis:

    flow/snoop_filter/power_settings.py signoff/snoop_filter.toml

prints 'limit PCT', 'macro NAME MW' and 'source NET LAYER X Y' lines.
"""

import sys
import tomllib
from pathlib import Path


def merged(path, seen=()):
    """The configuration with its includes, relative to the repository root."""
    if path.resolve() in seen:
        sys.exit(f"power_settings: {path} includes itself")
    config = tomllib.loads(path.read_text())
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for section, values in merged(Path(name), (*seen, path.resolve())).items():
            if isinstance(values, dict) and isinstance(config.get(section), dict):
                config[section] = values | config[section]
            else:
                config.setdefault(section, values)
    return config


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    config = merged(Path(sys.argv[1]))
    power = config.get("power", {})
    limit = config.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        sys.exit(f"power_settings: {sys.argv[1]} sets no ir_drop_pct")
    if not power.get("sources"):
        sys.exit(f"power_settings: {sys.argv[1]} gives no feed points")
    print(f"limit {limit}")
    for name, milliwatts in power.get("macro_mw", {}).items():
        print(f"macro {name} {milliwatts}")
    for net, points in power["sources"].items():
        for layer, x, y in points:
            print(f"source {net} {layer} {x} {y}")


if __name__ == "__main__":
    main()

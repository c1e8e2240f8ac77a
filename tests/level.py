# ============================================================================
# level.py
# Design file and defines of a level
# ============================================================================

import json
import os
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BASE_CONFIG = os.path.join(ROOT, "signoff", "lovech_bpu.toml")


class LevelError(Exception):
    pass


def load(config_path):
    """The sign-off configuration and the design file that it names."""
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise LevelError(f"sign-off configuration {config_path}: {error}")
    path = config.get("design")
    if not path:
        raise LevelError(f"{os.path.relpath(config_path, ROOT)} names no design file")
    try:
        with open(os.path.join(ROOT, path)) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise LevelError(f"design file {path}: {error}")
    return config, path, design


def define_options(design):
    """The design's defines as file-list options."""
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return [f"+define+{define}" for define in defines]


def top_option(design):
    """The design's top module as the define that the benches instantiate."""
    return f"+define+LOVECH_TOP={design['top']}"

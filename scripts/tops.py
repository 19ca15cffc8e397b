"""The macro that a check runs on, csie or a derivative such as csie16, as its flow settings and sign-off files
describe it."""

import json
import re
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow/settings.tcl"


class TopError(Exception):
    pass


def settings_files(top, base=SETTINGS):
    """The flow settings and, as settings.tcl sources it, the macro's own file beside them."""
    base = Path(base)
    files = [base]
    override = base.with_name(f"settings_{top}.tcl")
    if override.is_file():
        files.append(override)
    return files


def read_settings(top, base=SETTINGS):
    """Plain `set` lines of the settings; a later file overrides an earlier one, and [setting NAME x] reads x."""
    settings = {}
    for path in settings_files(top, base):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise TopError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^set (\w+) (.+)$", text, re.M):
            name, value = match.group(1), match.group(2).strip()
            # a value that goes on over more lines is not read, so that a check that needs it finds it missing
            # rather than taking its first line
            if value.count("{") != value.count("}") or value.count("[") != value.count("]") or value.endswith("\\"):
                settings.pop(name, None)
                continue
            default = re.match(r"\[setting \w+ (.*)\]$", value)
            if default:
                value = default.group(1)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[name] = value
    return settings


class Top:
    def __init__(self, name, settings_base=SETTINGS):
        if not re.fullmatch(r"[A-Za-z_]\w*", name or ""):
            raise TopError(f"no macro named {name!r}")
        self.name = name
        self.settings = read_settings(name, settings_base)
        for needed in ("lane_count", "name_prefix"):
            if needed not in self.settings:
                raise TopError(f"the settings of {name} lack {needed}")
        if not self.settings["lane_count"].isdigit():
            raise TopError(f"lane_count {self.settings['lane_count']} of {name} is no number")
        self.lane_count = int(self.settings["lane_count"])
        # flat instance names of the core's cells begin with this, e.g. u_csie. in csie16
        self.prefix = self.settings["name_prefix"]

        self.signoff_file = ROOT / f"signoff/{name}.toml"
        try:
            signoff = tomllib.loads(self.signoff_file.read_text())
            self.design_file = ROOT / signoff["design"]
            self.design = json.loads(self.design_file.read_text())
        except (OSError, KeyError, ValueError) as error:
            raise TopError(f"no design description of {name} through {self.signoff_file}: {error}")
        if self.design.get("top") != name:
            raise TopError(f"{self.design_file} describes {self.design.get('top')}, not {name}")

    @property
    def bench_defines(self):
        """Macros that the testbenches need to instantiate this top, as +define+ arguments."""
        return [f"+define+{name}" for name in self.design.get("bench", {}).get("defines", [])]

    def core_scope(self, dut):
        """Hierarchical path of csie's core under the testbench's instance dut."""
        return dut + ("." + self.prefix.rstrip(".") if self.prefix else "")

"""Instance names in the block's own terms, for the scripts that find units and SRAMs by name.

The DERIVATIVE section of flow/settings.tcl lists each derivative of the block with the
block's instance path in its top (core_prefix) and the name of its lane loop (lane_scope),
and gives the patterns of the delay SRAMs and the lag-sum SRAM in the block's own terms.
BlockNames reads them for one derivative, chosen as in the flow by DERIVATIVE, and maps a
name as the flow's core_name does: without escapes and the block's path in the top, and
with the lane loop named g_lane. Cells that the flow adds at the top keep their names.
"""
import os
import re

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
DERIVATIVE_TABLE = "derivative_table"
PATTERNS = ("delay_sram_pattern", "lag_sram_pattern")


def read_tables(path):
    """Returns every 'set NAME_table {...}' of the settings as {table: {entry: {key: value}}}."""
    tables = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^set\s+(\w+_table)\s+\{\s*$", line)
            if match:
                current = tables.setdefault(match.group(1), {})
                continue
            if current is None:
                continue
            if re.match(r"^\}\s*$", line):
                current = None
                continue
            match = re.match(r"^\s+(\w+)\s+\{(.*)\}\s*$", line)
            if not match:
                raise ValueError("%s:%d: unparsed table line: %s" % (path, number, line.strip()))
            words = re.findall(r"\{[^}]*\}|\S+", match.group(2))
            if len(words) % 2:
                raise ValueError("%s:%d: odd key and value list" % (path, number))
            current[match.group(1)] = {key: value.strip("{}") for key, value in zip(words[::2], words[1::2])}
    return tables


def read_patterns(path):
    patterns = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+\{(.*)\}\s*$", line)
            if match and match.group(1) in PATTERNS:
                patterns[match.group(1)] = re.compile(match.group(2))
    missing = [name for name in PATTERNS if name not in patterns]
    if missing:
        raise ValueError("no %s in %s" % (" or ".join(missing), path))
    return patterns


class BlockNames:
    def __init__(self, derivative=None, settings=SETTINGS):
        self.derivative = derivative or os.environ.get("DERIVATIVE") or "release"
        table = read_tables(settings).get(DERIVATIVE_TABLE)
        if not table:
            raise ValueError("no %s in %s" % (DERIVATIVE_TABLE, settings))
        if self.derivative not in table:
            raise ValueError("unknown derivative %s, expected one of %s" % (self.derivative, ", ".join(sorted(table))))
        self.entry = table[self.derivative]
        for key in ("top", "core_prefix", "lane_scope"):
            if key not in self.entry:
                raise ValueError("derivative %s has no %s in %s" % (self.derivative, key, settings))
        self.top = self.entry["top"]
        self.prefix = self.entry["core_prefix"]
        self.lane_scope = self.entry["lane_scope"]
        patterns = read_patterns(settings)
        self.delay_sram = patterns["delay_sram_pattern"]
        self.lag_sram = patterns["lag_sram_pattern"]

    def core(self, name):
        name = name.replace("\\", "")
        if self.prefix:
            if not name.startswith(self.prefix):
                return name
            name = name[len(self.prefix):]
        if name.startswith(self.lane_scope + "["):
            name = "g_lane" + name[len(self.lane_scope):]
        return name

    def sram_role(self, name):
        """Returns ('delay', lane), ('lag', None) or (None, None) for an instance name."""
        core = self.core(name)
        match = self.delay_sram.match(core)
        if match:
            return "delay", int(match.group(1))
        if self.lag_sram.match(core):
            return "lag", None
        return None, None

# Spare cells in use after a metal ECO
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from spare_mix import FLOP_MASTER, MIX, TIE_MASTER  # noqa: E402

COLUMNS = ["instance", "cell", "cluster", "x_um", "y_um", "role", "connections"]
ROLES = ("flop", "gate", "tie")

# An open pin is written as PIN=- or PIN=
OPEN = ("", "-")
NAME = re.compile(r"^spare_c(\d+)_(\w+?)_(\d+|gates|flops)$")

# Places are written to 1 nm, so a cell in place is within half of that
PLACE_TOLERANCE_UM = 0.0006


class ListError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def path_from(option):
    """The list given by the option, else by SPARES_USED, else None."""
    return option or os.environ.get("SPARES_USED") or None


def parse_connections(text, where):
    connections = {}
    for pair in text.split(";"):
        pin, equals, net = pair.partition("=")
        if not equals or not pin or pin in connections:
            raise ListError(f"{where} has the connection '{pair}', not one PIN=NET per pin")
        connections[pin] = net
    return connections


def read(path):
    """Entries of the list by instance name. Anything but a clean list raises ListError."""
    if not os.path.isfile(path):
        raise ListError(f"{path} is missing")
    entries = {}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\r\n")
            if not line.strip() or line.startswith("#"):
                continue
            where = f"{path} line {number}"
            fields = line.split("\t")
            if not header:
                if fields != COLUMNS:
                    raise ListError(f"{where} is not the header line ({' '.join(COLUMNS)}, tab separated)")
                header = True
                continue
            if len(fields) != len(COLUMNS):
                raise ListError(f"{where} has {len(fields)} fields, not {len(COLUMNS)}")
            entry = dict(zip(COLUMNS, fields))
            try:
                entry["cluster"] = int(entry["cluster"])
                entry["x_um"] = float(entry["x_um"])
                entry["y_um"] = float(entry["y_um"])
            except ValueError:
                raise ListError(f"{where} has a cluster or place that is not a number") from None
            if entry["role"] not in ROLES:
                raise ListError(f"{where} has the role '{entry['role']}', not one of {', '.join(ROLES)}")
            entry["connections"] = parse_connections(entry["connections"], where)
            if entry["instance"] in entries:
                raise ListError(f"{where} lists {entry['instance']} a second time")
            entries[entry["instance"]] = entry
    if not header:
        raise ListError(f"{path} has no header line")
    return entries


def drives_load(inst):
    for term in inst.getITerms():
        net = term.getNet()
        if not term.isOutputSignal() or net is None:
            continue
        if net.getBTerms() or any(other.getId() != term.getId() for other in net.getITerms()):
            return True
    return False


def verify(block, entries):
    """Problems of the list against a database. Every entry must be a spare cell of the listed
    cell, cluster and role, at its listed place and on its listed nets."""
    problems = []
    dbu = block.getDbUnitsPerMicron()
    masters = {label: master for master, label, _ in MIX}
    masters["tie"] = TIE_MASTER
    for name, entry in entries.items():
        inst = block.findInst(name)
        match = NAME.match(name)
        if inst is None:
            problems.append(f"listed {name} is not in the database")
            continue
        master = inst.getMaster().getName()
        if match is None or match.group(2) not in masters:
            problems.append(f"listed {name} ({master}) is not a spare cell")
            continue
        if master != masters[match.group(2)]:
            problems.append(f"listed {name} is a {master}, not the spare {masters[match.group(2)]}")
        if entry["cell"] != master:
            problems.append(f"listed {name} is a {master} in the database, not the listed {entry['cell']}")
        if entry["cluster"] != int(match.group(1)):
            problems.append(f"listed {name} is in cluster {int(match.group(1))}, not the listed {entry['cluster']}")
        role = "flop" if master == FLOP_MASTER else "tie" if master == TIE_MASTER else "gate"
        if entry["role"] != role:
            problems.append(f"listed {name} is a {role}, not the listed {entry['role']}")

        # In place
        x, y = (value / dbu for value in inst.getLocation())
        if abs(x - entry["x_um"]) > PLACE_TOLERANCE_UM or abs(y - entry["y_um"]) > PLACE_TOLERANCE_UM:
            problems.append(f"listed {name} is at ({x:.3f}, {y:.3f}) um, not at the listed"
                            f" ({entry['x_um']:.3f}, {entry['y_um']:.3f})")

        # On the listed nets
        for pin, net_name in entry["connections"].items():
            term = inst.findITerm(pin)
            if term is None:
                problems.append(f"listed {name} has no pin {pin}")
                continue
            net = plain(term.getNet().getName()) if term.getNet() else ""
            listed_net = "" if net_name in OPEN else plain(net_name)
            if net != listed_net:
                problems.append(f"listed {name}/{pin} is on {net or 'no net'},"
                                f" not on the listed {listed_net or 'no net'}")

        # A gate or flop that drives nothing is still a spare, and listing it
        # would take it out of the spare figures
        if role != "tie" and not drives_load(inst):
            problems.append(f"listed {name} drives nothing, so it is still a spare")
    return problems

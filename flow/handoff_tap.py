# Kingpost TAP instruction list
import json
import os
import re
import sys

target = sys.argv[1]
rtl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")


def fail(message):
    print(f"FAIL handoff-tap: {message}", flush=True)
    sys.exit(1)


def parameters(name):
    """Localparams of an RTL file, as integers."""
    text = open(os.path.join(rtl, name)).read()
    found = {}
    for match in re.finditer(r"localparam\s+(?:logic\s*\[[^\]]*\]\s*|int\s+)?(\w+)\s*=\s*([^;]+);", text):
        value = match.group(2).replace("_", "").strip()
        number = re.fullmatch(r"(\d+)?'([bhd])([0-9a-fA-F]+)", value)
        if number:
            found[match.group(1)] = int(number.group(3), {"b": 2, "h": 16, "d": 10}[number.group(2)])
        elif value.isdigit():
            found[match.group(1)] = int(value)
    return found


# Read the codes from the RTL
tap = parameters("kp_tap.sv")
package = parameters("kp_pkg.sv")
for name in ("IDCODE_VALUE", "IDCODE", "MBIST_CTRL", "MBIST_STATUS"):
    if name not in tap:
        fail(f"kp_tap.sv has no {name}")
for name in ("NUM_MACROS", "MACRO_BANK0", "MACRO_LOG0", "MACRO_QSTATE"):
    if name not in package:
        fail(f"kp_pkg.sv has no {name}")
ir_width = int(re.search(r"localparam\s+logic\s*\[(\d+):0\]\s*IDCODE\s*=", open(os.path.join(rtl, "kp_tap.sv")).read())
               .group(1)) + 1
macros = package["NUM_MACROS"]

# Name each macro of the failing-macro mask
names = {}
for bank in range(8):
    names[package["MACRO_BANK0"] + bank] = f"u_mark.u_bank[{bank}].u_ram.u_macro"
for log in range(4):
    names[package["MACRO_LOG0"] + log] = f"u_event_log.u_log_ram[{log}].u_ram.u_macro"
names[package["MACRO_QSTATE"]] = "u_event_log.u_qstate_ram.u_macro"
if sorted(names) != list(range(macros)):
    fail(f"the macro indices do not cover the {macros} macros")


def code(value):
    return format(value, f"0{ir_width}b")


# Describe the instructions and their registers
status_fields = [
    {"bits": "0", "name": "DONE", "meaning": "run finished, synchronized into tck"},
    {"bits": "1", "name": "FAIL", "meaning": "a macro failed, valid while DONE is 1"},
    {"bits": f"{macros + 1}:2", "name": "FAIL_MASK", "meaning": "bit 2 + i for macro i, valid while DONE is 1"},
    {"bits": f"{macros + 2}", "name": "BUSY", "meaning": "run in progress, synchronized into tck"},
    {"bits": "31:16", "name": "CYCLES", "meaning": "core cycles from start to done, saturating, valid while DONE is 1"},
]
instructions = [
    {"name": "IDCODE", "opcode": code(tap["IDCODE"]), "register": "IDCODE", "length": 32,
     "captures": f"0x{tap['IDCODE_VALUE']:08X}", "update": "none"},
    {"name": "MBIST_CTRL", "opcode": code(tap["MBIST_CTRL"]), "register": "MBIST_CTRL", "length": 1,
     "captures": "RUN", "update": "RUN takes the shifted bit; a rising RUN starts a run"},
    {"name": "MBIST_STATUS", "opcode": code(tap["MBIST_STATUS"]), "register": "MBIST_STATUS", "length": 32,
     "captures": "status word", "update": "none", "fields": status_fields},
    {"name": "BYPASS", "opcode": "every other code", "register": "BYPASS", "length": 1,
     "captures": "0", "update": "none"},
]
sequences = {
    "start_mbist": [
        "Test-Logic-Reset, then Run-Test/Idle",
        f"shift IR {code(tap['MBIST_CTRL'])} (MBIST_CTRL), Update-IR",
        "shift DR 1, Update-DR",
    ],
    "read_result": [
        f"shift IR {code(tap['MBIST_STATUS'])} (MBIST_STATUS), Update-IR",
        "Capture-DR and shift 32 bits until bit 0 (DONE) reads 1",
        "read FAIL (bit 1), FAIL_MASK and CYCLES from that word",
    ],
    "release_srams": [
        f"shift IR {code(tap['MBIST_CTRL'])} (MBIST_CTRL), Update-IR",
        "shift DR 0, Update-DR",
    ],
}
listing = {
    "design": "kingpost",
    "ir_length": ir_width,
    "ir_capture": code(tap["IDCODE"]),
    "reset_instruction": "IDCODE",
    "idcode": f"0x{tap['IDCODE_VALUE']:08X}",
    "shift_order": "least significant bit first, TDI toward TDO",
    "tdo_edge": "falling edge of tck; TDO is 0 outside Shift-IR and Shift-DR",
    "trst_release": "hold TMS high for two rising tck edges after trst_n rises",
    "instructions": instructions,
    "macros": [{"bit": 2 + index, "index": index, "instance": names[index]} for index in range(macros)],
    "sequences": sequences,
}
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as handle:
    json.dump(listing, handle, indent=1)
    handle.write("\n")
print(f"handoff-tap: wrote {target}, IR {ir_width} bits, IDCODE {listing['idcode']},"
      f" {len(instructions)} instructions, {macros} macros", flush=True)

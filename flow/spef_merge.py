# ======================================================================
#  spef_merge.py             extracted and estimated parasitics merged
# ======================================================================
import sys

# The estimate comes in other units than the extraction
CAP_SCALE = {("FF", "PF"): 1e-3, ("PF", "PF"): 1.0}
RES_SCALE = {("KOHM", "OHM"): 1e3, ("OHM", "OHM"): 1.0}


def fail(message):
    print(f"spef_merge: {message}", file=sys.stderr)
    sys.exit(1)


# Names compare without their escapes, since the two writers escape
# different characters
def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
#  Reading
# ----------------------------------------------------------------------

# Header, name map, ports and the nets, each net as its lines under its
# plain name
def read_spef(path):
    header = []
    names = {}
    ports = []
    nets = {}
    section = "header"
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                ports.append(line)
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unparsed net line: {line.strip()}")
                section = "net"
                current = [fields[1], [line]]
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or not fields[0].startswith("*"):
                    fail(f"{path}: unparsed name map line: {line.strip()}")
                names[fields[0]] = fields[1]
            elif section == "ports":
                ports.append(line)
            elif section == "net":
                current[1].append(line)
                if line.startswith("*END"):
                    nets[plain(names.get(current[0], current[0]))] = current[1]
                    current = None
                    section = "between"
    if current is not None:
        fail(f"{path}: the last net has no *END")
    if not nets:
        fail(f"{path}: no nets")
    units = {}
    for line in header:
        fields = line.split()
        if fields[:1] in (["*C_UNIT"], ["*R_UNIT"]):
            if len(fields) != 3 or fields[1] != "1":
                fail(f"{path}: unparsed unit line: {line.strip()}")
            units[fields[0]] = fields[2].upper()
    if len(units) != 2:
        fail(f"{path}: capacitance or resistance unit missing")
    return header, names, ports, nets, units


# Connections of a net as plain names, from its *CONN section
def connections(lines, names):
    result = set()
    inside = False
    for line in lines:
        if line.startswith("*CONN"):
            inside = True
            continue
        if line.startswith(("*CAP", "*RES", "*END")):
            break
        if inside and line.startswith(("*I", "*P")):
            pin = line.split()[1]
            instance, colon, terminal = pin.rpartition(":")
            if colon:
                result.add(plain(names.get(instance, instance)) + ":" + terminal)
            else:
                result.add(plain(names.get(pin, pin)))
    return result


# Values of an estimated net in the extraction's units
def convert(lines, cap_scale, res_scale):
    result = []
    section = ""
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            result.append(f"{fields[0]} {fields[1]} {float(fields[2]) * cap_scale:.6g}\n")
            continue
        if line.startswith("*"):
            section = fields[0]
            result.append(line)
            continue
        if section in ("*CAP", "*RES") and fields:
            scale = cap_scale if section == "*CAP" else res_scale
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            result.append(" ".join(fields) + "\n")
            continue
        result.append(line)
    return result


# ----------------------------------------------------------------------
#  Merge
# ----------------------------------------------------------------------

# Every net keeps its extracted parasitics when its connections are those
# of the extraction, and takes the estimate otherwise. The estimate leaves
# out the clock nets, which keep their extraction.
def main():
    if len(sys.argv) != 4:
        fail("usage: spef_merge.py EXTRACTED ESTIMATED OUTPUT")
    extracted_path, estimated_path, output_path = sys.argv[1:]
    header, names, ports, extracted, units = read_spef(extracted_path)
    _, estimate_names, _, estimated, estimate_units = read_spef(estimated_path)

    cap_scale = CAP_SCALE.get((estimate_units["*C_UNIT"], units["*C_UNIT"]))
    res_scale = RES_SCALE.get((estimate_units["*R_UNIT"], units["*R_UNIT"]))
    if cap_scale is None or res_scale is None:
        fail(f"no conversion from {estimate_units} to {units}")

    kept = []
    replaced = []
    for net, lines in estimated.items():
        if net in extracted and connections(extracted[net], names) == connections(lines, estimate_names):
            kept.append(net)
        else:
            replaced.append(net)
    clock = [net for net in extracted if net not in estimated]

    with open(output_path, "w") as file:
        file.writelines(header)
        file.write("*NAME_MAP\n")
        for index, name in names.items():
            file.write(f"{index} {name}\n")
        file.write("\n")
        file.writelines(ports)
        for net in kept + clock:
            file.writelines(extracted[net])
            file.write("\n")
        for net in replaced:
            file.writelines(convert(estimated[net], cap_scale, res_scale))
            file.write("\n")
    print(f"spef_merge: {len(kept)} nets extracted, {len(replaced)} estimated, "
          f"{len(clock)} extracted nets not estimated")


main()

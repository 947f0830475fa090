#!/usr/bin/env python3
"""Merge estimated wires of changed nets into an extracted SPEF."""
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
REFERENCE = re.compile(r"\*(\d+)")


def plain(name):
    return name.replace("\\", "")


def read_header(lines):
    """Return the header lines, the name map, the units and the index of the first section."""
    header = []
    names = {}
    units = {}
    in_map = False
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            return header, names, units, index
        header.append(line)
        fields = line.split()
        if not fields:
            in_map = False
            continue
        if fields[0] in UNITS:
            units[fields[0]] = " ".join(fields[1:])
        if fields[0] == "*NAME_MAP":
            in_map = True
            continue
        if in_map:
            match = re.fullmatch(r"\*(\d+)", fields[0])
            if not match or len(fields) != 2:
                in_map = False
                continue
            names[match.group(1)] = fields[1]
    return header, names, units, len(lines)


def sections(lines, start):
    """Yield (net token, section lines) for each *D_NET ... *END section."""
    index = start
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith("*D_NET"):
            sys.exit(f"spef_merge: unread line {index + 1}: {line.strip()}")
        end = index
        while end < len(lines) and lines[end].strip() != "*END":
            end += 1
        if end == len(lines):
            sys.exit(f"spef_merge: section at line {index + 1} has no *END")
        yield line.split()[1], lines[index:end + 1]
        index = end + 1


PREFIXES = {"": 1.0, "K": 1e3, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}


def unit_value(text, key):
    """Value of a unit line such as '1 PF' in its base unit."""
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s+([KMUNPF]?)(F|OHM|S|HENRY)", text.strip())
    if not match:
        sys.exit(f"spef_merge: unread {key} {text}")
    return float(match.group(1)) * PREFIXES[match.group(2)]


def scale(source, target, key):
    """Factor that takes a value in the source file's unit to the target's."""
    if key not in source or key not in target:
        sys.exit(f"spef_merge: no {key} in both files")
    return unit_value(source[key], key) / unit_value(target[key], key)


def convert(text, factor, line):
    try:
        return f"{float(text) * factor:.6g}"
    except ValueError:
        sys.exit(f"spef_merge: unread value {text!r} in: {line}")


def resolve(token, names):
    match = re.fullmatch(r"\*(\d+)", token)
    if match:
        if match.group(1) not in names:
            sys.exit(f"spef_merge: {token} is not in the name map")
        return names[match.group(1)]
    return token


# Copy the extracted file without the listed nets' sections and append those
# nets' sections from the estimate, with its name-map references written out
# as names and its values in the extracted file's units. Listed nets that the
# estimate lacks (nets since removed) are only dropped.
def main(extracted_path, estimated_path, nets_path, output_path):
    with open(nets_path) as listed:
        wanted = {plain(line.strip()) for line in listed if line.strip()}
    with open(extracted_path) as source:
        extracted = source.read().splitlines()
    with open(estimated_path) as source:
        estimated = source.read().splitlines()

    header, extracted_names, extracted_units, extracted_start = read_header(extracted)
    _, estimated_names, estimated_units, estimated_start = read_header(estimated)
    cap_scale = scale(estimated_units, extracted_units, "*C_UNIT")
    res_scale = scale(estimated_units, extracted_units, "*R_UNIT")

    # The estimated sections of the listed nets, with names written out and
    # values in the extracted file's units
    replacement = []
    found = set()
    for token, lines in sections(estimated, estimated_start):
        name = plain(resolve(token, estimated_names))
        if name not in wanted:
            continue
        found.add(name)
        part = None
        for line in lines:
            line = REFERENCE.sub(lambda match: resolve(match.group(0), estimated_names), line)
            fields = line.split()
            if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = fields[0]
            elif fields and fields[0] == "*D_NET":
                fields[-1] = convert(fields[-1], cap_scale, line)
                line = " ".join(fields)
            elif part == "*CONN" and "*L" in fields:
                index = fields.index("*L") + 1
                fields[index] = convert(fields[index], cap_scale, line)
                line = " ".join(fields)
            elif part == "*CAP" and fields:
                fields[-1] = convert(fields[-1], cap_scale, line)
                line = " ".join(fields)
            elif part == "*RES" and fields:
                fields[-1] = convert(fields[-1], res_scale, line)
                line = " ".join(fields)
            replacement.append(line)
        replacement.append("")

    dropped = 0
    kept = 0
    with open(output_path, "w") as output:
        output.write("\n".join(header) + "\n")
        for token, lines in sections(extracted, extracted_start):
            if plain(resolve(token, extracted_names)) in wanted:
                dropped += 1
                continue
            kept += 1
            output.write("\n".join(lines) + "\n\n")
        output.write("\n".join(replacement) + "\n")
    print(f"spef_merge: {kept} extracted nets kept, {dropped} dropped, {len(found)} estimated nets added, "
          f"{len(wanted - found)} listed nets not in the estimate")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: spef_merge.py EXTRACTED ESTIMATED NETS OUTPUT")
    main(*sys.argv[1:])

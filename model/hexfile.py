# ============================================================================
# hexfile.py   Hex files for $readmemh
# ============================================================================

import os


def write(path, values, digits, note):
    with open(path, "w") as handle:
        handle.write(f"// {note}\n")
        for value in values:
            if value >> (4 * digits):
                raise ValueError(f"{value:x} does not fit {digits} hex digits")
            handle.write(f"{value:0{digits}x}\n")


def read(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_memory(path):
    """A $readmemh image as a dict of line address to value."""
    memory = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            memory[address] = int(line, 16)
            address += 1
    return memory


def write_text(path, pairs, note):
    with open(path, "w") as handle:
        handle.write(f"# {note}\n")
        width = max(len(key) for key, _ in pairs)
        for key, value in pairs:
            handle.write(f"{key:<{width}} = {value}\n")


def ensure(directory):
    os.makedirs(directory, exist_ok=True)

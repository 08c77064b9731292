#!/usr/bin/env python3
"""Takes ports out of a netlist, a reference or a box file for the check."""
import argparse
import re
import sys


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def drop_from_list(body, name):
    items = [item.strip() for item in body.split(",")]
    kept = [item for item in items if item != name]
    if len(kept) != len(items) - 1:
        raise ValueError(f"{name} is not in the port list")
    return ",\n    ".join(kept)


def cut_output(text, name):
    header = re.search(r"\bmodule\s+\S+\s*\(", text)
    close = matching_paren(text, header.end() - 1)
    body = drop_from_list(text[header.end():close], name)
    text = text[:header.end()] + body + text[close:]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {name}")
    return text


def cut_box_pin(text, module, pin):
    count = 0

    # connections on instances
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(?:#\s*\(.*?\)\s*)?\S+\s*\(", re.M | re.S)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    position = 0
    while True:
        found = instance.search(text, position)
        if not found:
            break
        close = matching_paren(text, found.end() - 1)
        ports = connection.search(text, found.end(), close)
        if ports:
            end = matching_paren(text, ports.end() - 1) + 1
            tail = re.match(r"\s*,", text[end:close])
            head = re.search(r",\s*$", text[found.end():ports.start()])
            if tail:
                start = ports.start()
                end += tail.end()
            elif head:
                start = found.end() + head.start()
            else:
                start = ports.start()
            text = text[:start] + text[end:]
            count += 1
        position = found.end()

    # the box's own declaration
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(", text)
    if header:
        close = matching_paren(text, header.end() - 1)
        body = drop_from_list(text[header.end():close], pin)
        text = text[:header.end()] + body + text[close:]
        start = header.end() + len(body)
        end = text.index("endmodule", start)
        declaration = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(pin) + r"\s*;\n", re.M)
        inner, declared = declaration.subn("", text[start:end], count=1)
        text = text[:start] + inner + text[end:]
        if declared != 1:
            raise ValueError(f"no input declaration of {module}.{pin}")
        count += 1
    if count == 0:
        raise ValueError(f"no {module}.{pin} found")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--output", action="append", default=[],
                        help="an output port of the module, kept as an inner wire")
    parser.add_argument("--box-pin", action="append", default=[], metavar="MODULE.PIN",
                        help="an input pin taken off the box and off each of its instances")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    try:
        for name in args.output:
            text = cut_output(text, name)
        for item in args.box_pin:
            module, pin = item.split(".")
            text = cut_box_pin(text, module, pin)
    except ValueError as error:
        sys.exit(f"{args.source}: {error}")
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

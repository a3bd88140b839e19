import argparse
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_L"


def main():
    parser = argparse.ArgumentParser(description="Put a chain of buffers in front of partition pins of a top netlist.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pins", nargs="+", help="INSTANCE/PIN:BUFFERS, for example u_part2/clk:4")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        text = file.read()

    for item in arguments.pins:
        match = re.fullmatch(r"(\w+)/(\w+):(\d+)", item)
        if not match:
            sys.exit(f"not INSTANCE/PIN:BUFFERS: {item}")
        instance, pin, count = match.group(1), match.group(2), int(match.group(3))
        header = re.search(rf"^ *sce_part {instance} \(", text, re.MULTILINE)
        if not header:
            sys.exit(f"no sce_part instance {instance}")
        close = text.index(");", header.start())
        body = text[header.start():close]
        connection = re.search(rf"\.{pin}\(([^()]*)\)", body)
        if not connection:
            sys.exit(f"{instance} has no connection to {pin}")

        # New nets and buffers go just ahead of the instance that uses them.
        stem = f"flat_test_{instance}_{pin}"
        lines = [f" wire {stem}_{index};" for index in range(count)]
        previous = connection.group(1).strip()
        for index in range(count):
            lines.append(f" {BUFFER} {stem}_buffer_{index} (.A({previous} ), .Y({stem}_{index}));")
            previous = f"{stem}_{index}"
        body = body[:connection.start(1)] + previous + body[connection.end(1):]
        text = text[:header.start()] + "\n".join(lines) + "\n" + body + text[close:]
        print(f"{instance}/{pin}: {count} buffers after {connection.group(1).strip()}")

    with open(arguments.target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()

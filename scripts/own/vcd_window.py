#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) < 3 or (len(sys.argv) - 2) % 3:
        sys.exit("usage: vcd_window.py INPUT.vcd OUTPUT FROM TO [OUTPUT FROM TO]...")
    source = sys.argv[1]
    windows = []
    for index in range(2, len(sys.argv), 3):
        path, start, end = sys.argv[index], int(sys.argv[index + 1]), int(sys.argv[index + 2])
        if end <= start:
            sys.exit(f"empty window {start} to {end} for {path}")
        windows.append({"path": path, "from": start, "to": end, "handle": None, "done": False})

    header = []
    values = {}
    time = 0
    with open(source) as vcd:
        # HEADER
        for line in vcd:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            sys.exit(f"{source}: no $enddefinitions")

        # CHANGES
        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
                for window in windows:
                    if window["handle"] is None and not window["done"] and time >= window["from"]:
                        handle = open(window["path"], "w")
                        handle.writelines(header)
                        handle.write(f"#{window['from']}\n$dumpvars\n")
                        for code, value in values.items():
                            handle.write(value_line(code, value))
                        handle.write("$end\n")
                        window["handle"] = handle
                    if window["handle"] is not None and time > window["to"]:
                        window["handle"].write(f"#{window['to']}\n")
                        window["handle"].close()
                        window["handle"] = None
                        window["done"] = True
                if all(window["done"] for window in windows):
                    break
                for window in windows:
                    if window["handle"] is not None and time > window["from"]:
                        window["handle"].write(line)
                continue
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            if text[0] in "bBrR":
                value, code = text.split()
            else:
                value, code = text[0], text[1:]
            values[code] = value
            for window in windows:
                if window["handle"] is not None:
                    window["handle"].write(line)

    missing = [window["path"] for window in windows if not window["done"]]
    if missing:
        sys.exit(f"{source} ends at {time} ps before the end of {', '.join(missing)}")


def value_line(code, value):
    if value[0] in "bBrR":
        return f"{value} {code}\n"
    return f"{value}{code}\n"


if __name__ == "__main__":
    main()

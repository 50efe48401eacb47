#!/usr/bin/env python3
import re
import sys

source, target, module, port = sys.argv[1:5]
text = open(source).read()

start = text.index(f"module {module} (")
end = text.index("endmodule", start)
body = text[start:end]

# port list: drop the name, keep the net as a wire
header_end = body.index(");")
header = body[:header_end]
names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
if port not in names:
    sys.exit(f"{port} is not a port of {module}")
names.remove(port)
header = f"module {module} (" + ",\n    ".join(names)
body = header + body[header_end:]
body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", r"\1wire\2 " + port + ";", body, flags=re.M)
if count != 1:
    sys.exit(f"no single output declaration of {port}")

open(target, "w").write(text[:start] + body + text[end:])

# PNG note

import argparse
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("png")
parser.add_argument("text")
args = parser.parse_args()

with open(args.png, "rb") as file:
    data = file.read()
signature = b"\x89PNG\r\n\x1a\n"
if not data.startswith(signature) or data[12:16] != b"IHDR":
    print(f"png_note: {args.png} is not a PNG")
    sys.exit(1)

# Put a Comment chunk right behind the header, in place of an older one
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
chunks = []
position = header_end
while position < len(data):
    length = struct.unpack(">I", data[position:position + 4])[0]
    end = position + 12 + length
    chunk = data[position:end]
    if not (chunk[4:8] == b"tEXt" and chunk[8:16] == b"Comment\x00"):
        chunks.append(chunk)
    position = end
body = b"tEXt" + b"Comment\x00" + args.text.encode("latin-1")
note = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
with open(args.png, "wb") as file:
    file.write(data[:header_end] + note + b"".join(chunks))
print(f"png_note: {args.png}: {args.text}")

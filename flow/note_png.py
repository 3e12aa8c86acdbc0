import struct
import sys
import zlib

source, target, text = sys.argv[1:]
with open(source, "rb") as file:
    data = file.read()
if data[12:16] != b"IHDR":
    raise SystemExit(f"note_png: {source} is not a PNG")

# A text chunk right after the header chunk, which ends 33 bytes into the file
body = b"Comment\0" + text.encode("latin-1")
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
with open(target, "wb") as file:
    file.write(data[:33] + chunk + data[33:])

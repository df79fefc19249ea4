import hashlib
import struct
import sys

# two GDS streams hold the same records once the dates in BGNLIB and BGNSTR are left out


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    sha = hashlib.sha1()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_same: {path} ends inside a record header")
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_same: {path} has a bad record at byte {position}")
        if record not in (0x0102, 0x0502):
            sha.update(data[position:position + length])
        position += length
    return sha.hexdigest()


first, second = (digest(path) for path in sys.argv[1:3])
print(f"{first}  {sys.argv[1]}\n{second}  {sys.argv[2]}")
if first != second:
    sys.exit("gds_same: the two streams differ")
print("gds_same: equal apart from dates")

#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

DATED_RECORDS = (0x01, 0x05)


def digest(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    result = hashlib.sha256()
    records = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f'gds compare: {path}: truncated record at byte {offset}')
        length, record_type = struct.unpack('>HB', data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f'gds compare: {path}: bad record length {length} at byte {offset}')
        record = data[offset:offset + length]

        # The writer stamps the library and each structure with the time of writing
        if record_type in DATED_RECORDS:
            record = record[:4]
        result.update(record)
        records += 1
        offset += length
        if record_type == 0x04:
            break
    return result.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('first')
    parser.add_argument('second')
    args = parser.parse_args()
    first = digest(args.first)
    second = digest(args.second)
    if first != second:
        print(f'gds compare: FAIL, the files differ apart from their dates ({first[1]} and {second[1]} records)')
        return 1
    print(f'gds compare: equal apart from their dates, {first[1]} records')
    return 0


if __name__ == '__main__':
    sys.exit(main())

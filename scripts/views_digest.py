#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    # the library and structure records carry the write time in their first 24 bytes
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        data = handle.read()
    position = 0
    start = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: record header cut short at byte {position}')
        length, record = struct.unpack_from('>HB', data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: record of length {length} at byte {position}')
        if record in (BGNLIB, BGNSTR):
            digest.update(data[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
    digest.update(data[start:])
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, 'rb') as handle:
        for line in handle:
            if line.startswith(b'*DATE '):
                dated += 1
                continue
            digest.update(line)
    if dated != 1:
        raise ValueError(f'{path}: {dated} *DATE lines, expected one')
    return digest.hexdigest()


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def file_digest(path):
    if not os.path.isfile(path):
        raise ValueError(f'{path}: missing')
    if path.endswith('.gds'):
        return gds_digest(path)
    if path.endswith('.spef'):
        return spef_digest(path)
    return plain_digest(path)


def main():
    parser = argparse.ArgumentParser(description='content digest of hand-off views, without their write dates')
    parser.add_argument('--root', default='.', help='folder that the listed paths are read from')
    sub = parser.add_subparsers(dest='command', required=True)
    write = sub.add_parser('write')
    write.add_argument('--out', required=True)
    write.add_argument('--comment', action='append', default=[], help='a line written first, after "# "')
    write.add_argument('files', nargs='+')
    check = sub.add_parser('check')
    check.add_argument('digest')
    args = parser.parse_args()

    try:
        if args.command == 'write':
            lines = [f'{file_digest(os.path.join(args.root, path))}  {path}\n' for path in args.files]
            with open(args.out, 'w') as handle:
                handle.writelines(f'# {comment}\n' for comment in args.comment)
                handle.writelines(lines)
            sys.stdout.writelines(lines)
            return 0

        failed = 0
        with open(args.digest) as handle:
            entries = [line.rstrip('\n').split('  ', 1) for line in handle if line.strip() and not line.startswith('#')]
        if not entries:
            raise ValueError(f'{args.digest}: no entries')
        for entry in entries:
            if len(entry) != 2 or len(entry[0]) != 64:
                raise ValueError(f'{args.digest}: unreadable line {"  ".join(entry)!r}')
            expected, path = entry
            found = file_digest(os.path.join(args.root, path))
            if found == expected:
                print(f'{path}: OK')
            else:
                print(f'{path}: FAILED')
                failed += 1
        print(f'{len(entries) - failed} of {len(entries)} views match')
        return 1 if failed else 0
    except ValueError as error:
        print(f'views_digest: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())

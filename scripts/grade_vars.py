#!/usr/bin/env python3
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description='print the speed grade variables of a sign-off configuration')
    parser.add_argument('config')
    args = parser.parse_args()

    with open(args.config, 'rb') as handle:
        config = tomllib.load(handle)

    values = {}
    for mode in config.get('mode', []):
        for name, value in mode.get('vars', {}).items():
            if values.setdefault(name, value) != value:
                sys.exit(f'{args.config}: {name} is {values[name]} in one mode and {value} in another')
    if not values:
        sys.exit(f'{args.config}: no mode sets a variable')

    print(' '.join(f'{name}={value}' for name, value in sorted(values.items())))


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path


def progress(message):
    print(f'manifest: {message}', flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


def git(root, *arguments):
    return subprocess.run(['git', '-C', str(root), *arguments], check=True, capture_output=True,
                          text=True).stdout.rstrip('\n')


def main():
    parser = argparse.ArgumentParser(description='Write the manifest of the hand-off folder.')
    parser.add_argument('--root', type=Path, required=True, help='the repository')
    parser.add_argument('--folder', type=Path, required=True)
    parser.add_argument('--signoff', nargs='+', required=True, metavar='LEVEL=REPORT',
                        help="each level's sign-off report.json")
    parser.add_argument('--source', nargs='*', default=[], metavar='FILE=SOURCE',
                        help='the build or repository file that a hand-off file was copied from')
    parser.add_argument('--read', type=Path, nargs='*', default=[],
                        help='files that the hand-off was made from without copying them')
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()
    failures = []

    # Commit and state of the working tree
    commit = git(args.root, 'rev-parse', 'HEAD')
    changes = [line for line in git(args.root, 'status', '--porcelain').splitlines() if line]
    progress(f'commit {commit}, tree {"clean" if not changes else f"with {len(changes)} changes"}')

    # Sign-off runs, and whether the build still holds what each one read
    runs = {}
    for item in args.signoff:
        level, report = item.split('=', 1)
        path = Path(report)
        try:
            data = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            failures.append(f'{level}: cannot read {path}: {error}')
            continue
        changed = []
        for name, digest in sorted(data.get('inputs', {}).items()):
            source = args.root / name
            if not source.is_file() or sha256(source) != digest:
                changed.append(name)
        runs[level] = {
            'report': str(path),
            'report_modified': time.strftime('%Y-%m-%dT%H:%M:%SZ', time.gmtime(path.stat().st_mtime)),
            'name': data.get('name'),
            'verdict': data.get('verdict'),
            'version': data.get('version'),
            'release': data.get('release'),
            'not_run': data.get('not_run'),
            'inputs': len(data.get('inputs', {})),
            'inputs_changed_since': changed,
        }
        progress(f'{level}: sign-off {data.get("verdict")} (version {data.get("version")}) in {path}, '
                 f'{len(data.get("inputs", {})) - len(changed)} of {len(data.get("inputs", {}))} inputs unchanged')
        if data.get('verdict') != 'PASS':
            failures.append(f'{level}: sign-off verdict is {data.get("verdict")}')
        if not data.get('inputs'):
            failures.append(f'{level}: {path} lists no inputs')
        for name in changed:
            failures.append(f'{level}: {name} differs from the signed-off input')

    # Every file of the folder
    sources = dict(item.split('=', 1) for item in args.source)
    signed_inputs = {}
    for level, run in runs.items():
        data = json.loads(Path(run['report']).read_text())
        for name, digest in data.get('inputs', {}).items():
            signed_inputs.setdefault(digest, []).append(f'{level}:{name}')
    files = []
    for path in sorted(args.folder.rglob('*')):
        if not path.is_file() or path == args.out:
            continue
        name = str(path.relative_to(args.folder))
        digest = sha256(path)
        entry = {'file': name, 'bytes': path.stat().st_size, 'sha256': digest}
        source = sources.pop(name, None)
        if source:
            entry['source'] = os.path.relpath(source, args.root)
            if sha256(source) != digest:
                failures.append(f'{name} differs from its source {source}')
        if digest in signed_inputs:
            entry['signoff_input'] = signed_inputs[digest]
        files.append(entry)
    for name in sources:
        failures.append(f'{name} is missing from {args.folder}')

    # Files read but not copied
    read = []
    for path in args.read:
        if not path.is_file():
            failures.append(f'missing {path}')
            continue
        read.append({
            'file': os.path.relpath(path, args.root),
            'bytes': path.stat().st_size,
            'sha256': sha256(path),
            'modified': time.strftime('%Y-%m-%dT%H:%M:%SZ', time.gmtime(path.stat().st_mtime)),
        })

    manifest = {
        'commit': commit,
        'tree_clean': not changes,
        'tree_changes': changes,
        'written': time.strftime('%Y-%m-%dT%H:%M:%SZ', time.gmtime()),
        'signoff': runs,
        'files': files,
        'read': read,
    }
    args.out.write_text(json.dumps(manifest, indent=2) + '\n')
    total = sum(entry['bytes'] for entry in files)
    progress(f'{len(files)} files, {total / 1e6:.1f} MB, written to {args.out}')

    for failure in failures:
        progress(f'FAIL {failure}')
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()

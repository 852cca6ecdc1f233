"""The SHA-256 digest of a file, read in blocks, for the records that name the layout they judged."""

import hashlib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()

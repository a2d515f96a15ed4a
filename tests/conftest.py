import sys
from pathlib import Path

import pytest

FIXTURES = Path(__file__).parent / "fixtures"

VECTOR_FIELDS = {
    "macsec_annex_c.txt": (
        {"reference", "suite", "key", "sci", "pn", "da", "sa", "sectag", "user_data", "secure_data", "icv"},
        {"ssci", "salt"},
    ),
    "aes_fips197.txt": ({"reference", "key", "plaintext", "ciphertext"}, set()),
}


def load_vectors(name):
    required, optional = VECTOR_FIELDS[name]
    vectors = []
    for number, raw in enumerate((FIXTURES / name).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("[") and line.endswith("]"):
            vectors.append({"name": line[1:-1]})
            continue
        field, equals, value = line.partition("=")
        field, value = field.strip(), value.strip()
        if not equals or not vectors or field not in required | optional or field in vectors[-1] or not value:
            raise ValueError(f"{name}:{number}: unparsed line {raw!r}")
        if field not in ("reference", "suite"):
            try:
                value = bytes.fromhex(value)
            except ValueError:
                raise ValueError(f"{name}:{number}: bad hexadecimal {raw!r}") from None
        vectors[-1][field] = value
    for vector in vectors:
        missing = required - vector.keys()
        if missing:
            raise ValueError(f"{name}: {vector['name']} lacks {sorted(missing)}")
    if not vectors:
        raise ValueError(f"{name}: no vectors")
    return vectors


def pytest_generate_tests(metafunc):
    for argument, name in (("annex_c", "macsec_annex_c.txt"), ("fips197", "aes_fips197.txt")):
        if argument in metafunc.fixturenames:
            vectors = load_vectors(name)
            metafunc.parametrize(argument, vectors, ids=[vector["name"] for vector in vectors])


# CLOSING LINE
# Skips and collection errors count as failures, because a check that cannot
# run has not passed.

_tally = {"passed": 0, "failed": 0}


def pytest_collectreport(report):
    if report.failed:
        _tally["failed"] += 1


def pytest_runtest_logreport(report):
    if report.when == "call" and report.passed:
        _tally["passed"] += 1
    elif report.failed or report.skipped:
        _tally["failed"] += 1


def pytest_sessionfinish(session, exitstatus):
    if _tally["failed"] and session.exitstatus == 0:
        session.exitstatus = 1


def pytest_unconfigure(config):
    sys.stdout.write(f"{_tally['passed']} passed, {_tally['failed']} failed\n")
    sys.stdout.flush()

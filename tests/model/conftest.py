"""Shared fixtures for the reference model tests."""

import os
import pathlib
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))


@pytest.fixture
def scratch(request):
    """A clean scratch directory under build/model/tests for one test."""
    name = request.node.name.replace("[", "_").replace("]", "").replace("/", "_")
    path = REPOSITORY / "build" / "model" / "tests" / name
    path.mkdir(parents=True, exist_ok=True)
    for entry in path.iterdir():
        if entry.is_file():
            entry.unlink()
    return path


os.environ.setdefault("OMP_NUM_THREADS", "1")

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.append(str(ROOT / "model"))

import ptw_reference as reference  # noqa: E402

IMAGE = ROOT / "tests" / "cases" / "reference_image.txt"
BASE = 0x100


@pytest.fixture(scope="module")
def memory():
    with open(IMAGE) as image:
        return reference.read_image(image)


def translate(memory, va_page, tag, context=5):
    return reference.translate(memory, reference.Request(context, va_page, BASE, tag))


# translations, worked by hand from the image
def test_page(memory):
    response = translate(memory, 0x8080604, 0xABCDEF)
    assert (response.fault, response.level, response.pa_page) == (0, 3, 0x1234567)
    assert (response.attr_index, response.shareability, response.access_permissions) == (5, 3, 2)
    assert (response.uxn, response.pxn) == (1, 0)
    assert response.flit() == 0xABCDEF62468ACF7A


def test_level_2_block_takes_offset_from_va(memory):
    response = translate(memory, 0x8080FA5, 0x000102)
    assert (response.fault, response.level, response.pa_page) == (0, 2, 0xABDA5)
    assert (response.attr_index, response.pxn, response.uxn) == (1, 1, 0)
    assert response.flit() == 0x00010240157B4A41


def test_level_2_block_other_offset(memory):
    assert translate(memory, 0x8080E00, 1).pa_page == 0xABC00
    assert translate(memory, 0x8080FFF, 1).pa_page == 0xABDFF


def test_level_1_block_takes_offset_from_va(memory):
    response = translate(memory, 0x816ABCD, 0x000103)
    assert (response.fault, response.level, response.pa_page) == (0, 1, 0xF2ABCD)
    assert (response.shareability, response.access_permissions) == (2, 1)
    assert response.flit() == 0x00010321E5579A24


def test_level_1_block_other_offset(memory):
    assert translate(memory, 0x8140000, 1).pa_page == 0xF00000
    assert translate(memory, 0x817FFFF, 1).pa_page == 0xF3FFFF


# faults: kind in the pa field, attributes zero
@pytest.mark.parametrize("va_page, tag, flit", [
    (0x10000000, 0x000201, 0x0002018000000000),  # level 0, no descriptor
    (0x18000000, 0x000205, 0x0002058000000000),  # level 0, block type
    (0x080C0000, 0x000202, 0x000202A000000000),  # level 1, no descriptor
    (0x08081000, 0x000203, 0x000203C000000000),  # level 2, type 2'b10
    (0x08080605, 0x000204, 0x000204E000000000),  # level 3, block type
    (0x08080608, 0x00020D, 0x00020DE000000000),  # level 3, no descriptor
])
def test_translation_fault(memory, va_page, tag, flit):
    assert translate(memory, va_page, tag).flit() == flit


@pytest.mark.parametrize("va_page, tag, flit", [
    (0x08180000, 0x000208, 0x000208A000000200),  # level 1 block
    (0x08081211, 0x000207, 0x000207C000000200),  # level 2 block
    (0x08080606, 0x000206, 0x000206E000000200),  # level 3 page
])
def test_access_flag_fault(memory, va_page, tag, flit):
    assert translate(memory, va_page, tag).flit() == flit


@pytest.mark.parametrize("va_page, tag, flit", [
    (0x20000000, 0x000209, 0x0002098000000400),  # level 0, over a valid table descriptor
    (0x081C0000, 0x00020A, 0x00020AA000000400),
    (0x08081400, 0x00020B, 0x00020BC000000400),
    (0x08080607, 0x00020C, 0x00020CE000000400),
])
def test_external_abort(memory, va_page, tag, flit):
    assert translate(memory, va_page, tag).flit() == flit


def test_context_does_not_change_walk(memory):
    assert translate(memory, 0x8080604, 7, context=0).flit() == translate(memory, 0x8080604, 7, context=200).flit()


def test_flit_fields_round_trip():
    request = reference.Request(context=0xA5, va_page=0x123456789, base=0xFEDCBA9, tag=0x654321)
    assert request.flit() == 0xA5123456789FEDCBA9654321
    assert reference.Request.from_flit(request.flit()) == request
    response = reference.Response.from_flit(0xABCDEF62468ACF7A)
    assert response.flit() == 0xABCDEF62468ACF7A
    assert (response.tag, response.level, response.pa_page) == (0xABCDEF, 3, 0x1234567)


def test_command_line():
    flits = ["05" + "008080604" + "0000100" + "abcdef", "05" + "020000000" + "0000100" + "000209"]
    result = subprocess.run([sys.executable, str(ROOT / "model" / "ptw_reference.py"), str(IMAGE), *flits],
                            capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    assert lines[0].split()[0] == "abcdef62468acf7a"
    assert lines[1].split()[0] == "0002098000000400"
    assert "external-abort level 0" in lines[1]


def test_misaligned_image_line_is_rejected():
    with pytest.raises(ValueError):
        reference.read_image(["100004 0000000000000003"])

import apb
from apb import ApbSide
from core import RESET_CONFIG


def ready_side():
    side = ApbSide(2, 1)
    side.state["in_reset"] = 0
    side.state["status"] = apb.READY
    return side


def access(side, write, address, data=0, time=100.0):
    error, value, mask, command = side.perform([[time]], write, address, data)
    return error, value & mask, command


def test_reset_values():
    side = ready_side()
    expected = {apb.ID: 0x53440201, apb.STATUS: 1, apb.CONTROL: 2, apb.DELAY: 0x40, apb.LOAD_INDEX: 0,
                0x040: 0x20, 0x044: 0xC0B0A090, 0x048: 0x00F0E0D0, 0x04C: 0x40302010, 0x050: 0x00706050,
                0x054: 0x004000C0, 0x074: 0x004000C0, apb.COMMIT: 0}
    for address, value in expected.items():
        assert access(side, False, address)[:2] == (0, value)
    assert apb.config_from(side.state["registers"]) == RESET_CONFIG


def test_errors():
    side = ready_side()
    assert access(side, True, apb.ID, 1)[0] == 1
    assert access(side, True, apb.STATUS, 1)[0] == 1
    assert access(side, False, 0x028)[0] == 1
    assert access(side, True, apb.DELAY, 15)[0] == 1
    assert access(side, True, apb.DELAY, 2041)[0] == 1
    assert access(side, True, apb.DELAY, 2040)[0] == 0
    assert access(side, True, apb.CLEAR, 0)[0] == 1
    assert access(side, True, apb.COMMIT, 1)[2][0] == "update"
    assert access(side, True, apb.COMMIT, 1)[0] == 1
    assert access(side, True, apb.LOAD, 1)[2] == ("load", 0, 0, 0)
    assert access(side, True, apb.LOAD_INDEX, 5)[0] == 1
    assert access(side, False, apb.STATUS)[1] == apb.READY | apb.UPDATE_PENDING | apb.LOAD_PENDING
    side.state["status"] = 0
    assert access(side, True, apb.CLEAR, 1)[0] == 1
    assert access(side, True, apb.LOAD, 1)[0] == 1


def test_low_address_bits_and_field_masks():
    side = ready_side()
    assert access(side, True, apb.LOAD_INDEX | 3, 0xFFFFFFFF)[0] == 0
    assert access(side, False, apb.LOAD_INDEX)[1] == 0xF7F
    assert access(side, True, 0x050, 0xFFFFFFFF)[0] == 0
    assert access(side, False, 0x052)[1] == 0x00FFFFFF


def test_in_reset_every_access_fails():
    side = ApbSide(2, 1)
    assert access(side, False, apb.ID)[0] == 1
    assert access(side, True, apb.CONTROL, 1)[0] == 1


def test_uncertain_status_bit_is_masked():
    side = ready_side()
    side.state["status"] |= apb.LOAD_PENDING
    side.add(90.0, 120.0, apb.status_clear(apb.LOAD_PENDING), "load ack")
    error, value, mask, command = side.perform([[100.0]], False, apb.STATUS, 0)
    assert mask == 0xFFFFFFFF & ~apb.LOAD_PENDING
    assert value == apb.READY
    error, value, mask, command = side.perform([[130.0]], False, apb.STATUS, 0)
    assert (value, mask) == (apb.READY, 0xFFFFFFFF)


def test_apb_reset_keeps_commands_that_the_core_took():
    side = ready_side()
    assert access(side, True, apb.LOAD, 1)[2][0] == "load"
    assert access(side, True, apb.CLEAR, 1)[2][0] == "clear"
    apb.apb_reset(side.state)
    apb.apb_release(side.state)
    side.state["status"] |= apb.READY
    assert side.state["registers"][apb.LOAD_INDEX] == 0
    assert access(side, False, apb.STATUS)[1] == apb.READY | apb.UPDATE_PENDING | apb.LOAD_PENDING | apb.CLEAR_BUSY
    assert access(side, True, apb.LOAD, 1)[0] == 1
    assert access(side, True, apb.CLEAR, 2)[0] == 1
    apb.status_clear(apb.LOAD_PENDING)(side.state)
    assert access(side, True, apb.LOAD, 1)[0] == 0


# R2 at time 100, apb_pclk period 10: a write completing at R2 is performed, one completing at R3 fails
def test_access_completing_at_r2_is_performed_and_then_reset():
    side = ready_side()
    side.add(100.0, 100.0, apb.apb_reset, "R2")
    error, value, mask, command = side.perform([[90.0]], True, apb.COMMIT, 1)
    assert error == 0 and command[0] == "update"
    assert side.perform([[100.0]], True, apb.SCALE[0], 0x11)[0] == 1
    assert side.state["status"] == apb.READY
    assert side.state["registers"][apb.SCALE[0]] == 0x20


def test_acknowledge_of_an_abandoned_update_leaves_the_resend_pending():
    side = ready_side()
    tag = access(side, True, apb.COMMIT, 1)[2][2]
    apb.apb_reset(side.state)
    apb.apb_release(side.state, tag=("resend", 1))
    apb.update_acknowledged(tag)(side.state)
    assert access(side, False, apb.STATUS)[1] == apb.READY | apb.UPDATE_PENDING
    assert access(side, True, apb.COMMIT, 1)[0] == 1
    apb.update_acknowledged(("resend", 1))(side.state)
    assert access(side, False, apb.STATUS)[1] == apb.READY


# edge C of a core reset at 100 or 110, apb_pclk period 10
def side_with_edge_c():
    side = ready_side()
    side.add(100.0, 110.0, apb.core_reset_seen, "core reset seen")
    return side


def test_load_decided_before_edge_c_is_accepted_and_dropped():
    side = side_with_edge_c()
    error, value, mask, command = side.perform([[90.0]], True, apb.LOAD, 1)
    assert error == 0 and command[0] == "load"
    assert side.perform([[120.0]], False, apb.STATUS, 0)[1:3] == (apb.UPDATE_PENDING, 0xFFFFFFFF)


def test_load_that_may_meet_edge_c_leaves_its_error_open():
    side = side_with_edge_c()
    try:
        side.perform([[100.0]], True, apb.LOAD, 1)
        raise AssertionError("the write was taken as certain")
    except apb.Uncertain:
        pass
    error, value, mask, command = side.perform([[100.0]], True, apb.LOAD, 1, loose=True)
    assert error is None
    assert side.perform([[120.0]], False, apb.STATUS, 0)[1:3] == (apb.UPDATE_PENDING, 0xFFFFFFFF)


def test_forcing_at_edge_c_wins_over_a_control_write_completing_there():
    side = side_with_edge_c()
    side.events[0].high = 100.0
    assert side.perform([[90.0]], True, apb.CONTROL, 1)[0] == 0
    assert side.perform([[120.0]], False, apb.CONTROL, 0)[1:3] == (2, 0xFFFFFFFF)
    assert side.perform([[140.0]], True, apb.CONTROL, 1)[0] == 0
    assert side.perform([[160.0]], False, apb.CONTROL, 0)[1:3] == (1, 0xFFFFFFFF)


def test_control_write_that_may_meet_edge_c_masks_its_read_back_until_written_again():
    side = side_with_edge_c()
    assert side.perform([[100.0]], True, apb.CONTROL, 1, loose=True)[0] == 0
    assert side.perform([[120.0]], False, apb.CONTROL, 0)[2] == 0xFFFFFFFC
    side.state["status"] = apb.READY
    try:
        side.perform([[140.0]], True, apb.COMMIT, 1)
        raise AssertionError("a commit of unknown staging was accepted")
    except apb.Uncertain:
        pass
    side.perform([[140.0]], True, apb.CONTROL, 2)
    assert side.perform([[160.0]], False, apb.CONTROL, 0)[1:3] == (2, 0xFFFFFFFF)

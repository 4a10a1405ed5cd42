"""Engine set-up shared by the model tests."""

from cuckoo import SessionDriver
from gtpu_model import Endpoint, Engine, Meter, ModelBus, slice_of

LOCAL = 0xC6336401
PEER = Endpoint(remote_address=0xC0000201, local_address=LOCAL, source_port=40000, ttl=60, dscp=46)
OTHER_PEER = Endpoint(remote_address=0xC0000202, local_address=LOCAL, source_port=2152, ttl=255, dscp=0)


def teid_for(ue, start=0x1000):
    teid = start
    while slice_of(teid) != slice_of(ue):
        teid += 1
    return teid


def engine_with_session(ue=0x0A2D0107, remote_teid=0x12345678, endpoint=PEER, rule_set=0,
                        default_qfi=9, meter=Meter(), advance=None):
    engine = Engine()
    bus = ModelBus(engine, advance)
    driver = SessionDriver(bus)
    session = driver.install(ue, teid_for(ue), remote_teid, endpoint, rule_set=rule_set,
                             default_qfi=default_qfi, meter=meter)
    return engine, bus, driver, session

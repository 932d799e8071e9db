#!/usr/bin/env python3
# ============================================================================
# cqw_ref.py
# Reference model of ordering, counts, events and credits
# ============================================================================
"""Replays the testbench's transaction log (lines starting with CQWLOG)
through a model of the interface definition and reports every departure.

    python3 model/cqw_ref.py check build/tb/run_workload.log
"""

import argparse
import sys
from collections import defaultdict, deque

PREFIX = "CQWLOG"
NEVER = float("inf")


class Message:
    def __init__(self, slot, queue, arm, entry, cycle):
        self.slot = slot
        self.queue = queue
        self.arm = arm
        self.entry = entry
        self.cycle = cycle
        self.issued = 0
        self.answered = 0
        self.last_answer = cycle
        self.index = None
        self.release_writes = 0
        self.release_answers = 0
        self.released = False
        self.event = False


class Queue:
    def __init__(self):
        self.base = 0
        self.size = 0
        self.index = 0
        self.enabled = False
        self.pending = deque()
        self.arms = []
        self.decision_low = 0
        self.decision_high = -1


class Model:
    def __init__(self):
        self.queues = defaultdict(Queue)
        self.slots = {}
        self.pending_payload = defaultdict(int)
        self.payload_order = deque()
        self.event_base = 0
        self.event_size = 0
        self.event_index = 0
        self.event_window = None
        self.completion_cycles = []
        self.credits = 0
        self.events = 0
        self.errors = []

    def fail(self, cycle, text):
        self.errors.append(f"cycle {cycle}: {text}")

    # ------------------------------------------------------------------------
    # Control
    # ------------------------------------------------------------------------

    def on_ctx(self, cycle, queue, base, size, index):
        model_queue = self.queues[queue]
        if model_queue.pending:
            self.fail(cycle, f"context of queue {queue} written while it holds entries")
        model_queue.base = base
        model_queue.size = size
        model_queue.index = index

    def on_enable(self, cycle, queue, enable):
        self.queues[queue].enabled = enable

    def on_arm_request(self, cycle, queue):
        self.queues[queue].arms.append([cycle, NEVER])

    def on_arm(self, cycle, queue):
        for arm in self.queues[queue].arms:
            if arm[1] == NEVER:
                arm[1] = cycle
                return
        self.fail(cycle, f"arm response on queue {queue} without a request")

    def on_event_config(self, cycle, base, size, index):
        self.event_base = base
        self.event_size = size
        self.event_index = index

    # ------------------------------------------------------------------------
    # Transport engine
    # ------------------------------------------------------------------------

    def on_pay(self, cycle, slot, addr, beats):
        if slot in self.slots:
            self.fail(cycle, f"payload write counted for slot {slot}, which is not idle")
        self.pending_payload[slot] += 1
        self.payload_order.append((slot, addr, beats))

    def on_cpl(self, cycle, slot, queue, arm, entry):
        if slot in self.slots:
            return
        message = Message(slot, queue, arm, entry, cycle)
        message.issued = self.pending_payload.pop(slot, 0)
        message.answered = 0
        self.slots[slot] = message
        model_queue = self.queues[queue]
        if model_queue.enabled:
            model_queue.pending.append(message)
        else:
            message.index = -1

    # ------------------------------------------------------------------------
    # Host port
    # ------------------------------------------------------------------------

    def on_aw(self, cycle, ident, addr, length, user):
        if user == 1:
            self.check_payload(cycle, ident, addr, length)
            return
        window = self.event_window
        if window is not None and window[0].slot == ident:
            self.check_event(cycle, window[0], addr)
            self.event_window = None
            return
        self.close_window(cycle)
        self.check_completion(cycle, ident, addr, length)

    def check_payload(self, cycle, ident, addr, length):
        if not self.payload_order:
            self.fail(cycle, f"payload write id {ident} with none accepted")
            return
        slot, want_addr, beats = self.payload_order.popleft()
        if (slot, want_addr, beats - 1) != (ident, addr, length):
            self.fail(cycle, f"payload write id {ident} addr {addr:x} len {length}, "
                             f"expected id {slot} addr {want_addr:x} len {beats - 1}")

    def check_completion(self, cycle, slot, addr, length):
        message = self.slots.get(slot)
        if message is None or message.index is not None:
            self.fail(cycle, f"completion write for slot {slot}, which holds no closed message")
            return
        model_queue = self.queues[message.queue]
        if not model_queue.pending or model_queue.pending[0] is not message:
            self.fail(cycle, f"completion of slot {slot} out of order on queue {message.queue}")
        else:
            model_queue.pending.popleft()
        if message.answered < message.issued:
            self.fail(cycle, f"completion of slot {slot} with "
                             f"{message.issued - message.answered} payload responses outstanding")
        mask = (1 << min(model_queue.size, 16)) - 1
        want = model_queue.base + (model_queue.index & mask) * 64
        if addr != want or length != 0:
            self.fail(cycle, f"completion of slot {slot} at {addr:x}, expected {want:x}")
        message.index = model_queue.index
        model_queue.index = (model_queue.index + 1) & 0xFFFF
        message.released = True
        message.release_writes = 1
        self.completion_cycles.append(cycle)

        low = max(message.cycle, message.last_answer, model_queue.decision_low)
        must = any(requested > model_queue.decision_high and done < low for requested, done in model_queue.arms)
        may = any(done >= model_queue.decision_low and requested <= cycle for requested, done in model_queue.arms)
        model_queue.decision_low = low
        model_queue.decision_high = cycle
        model_queue.arms = [arm for arm in model_queue.arms if arm[1] >= low]
        self.event_window = (message, message.arm or must, message.arm or may)

    def close_window(self, cycle):
        if self.event_window is None:
            return
        message, required, _ = self.event_window
        if required:
            self.fail(cycle, f"no event after the completion of slot {message.slot} on queue {message.queue}")
        self.event_window = None

    def check_event(self, cycle, message, addr):
        _, _, allowed = self.event_window
        if not allowed:
            self.fail(cycle, f"event for slot {message.slot} with no arm that could give one")
        mask = (1 << min(self.event_size, 16)) - 1
        want = self.event_base + (self.event_index & mask) * 16
        if addr != want:
            self.fail(cycle, f"event of slot {message.slot} at {addr:x}, expected {want:x}")
        self.event_index = (self.event_index + 1) & 0xFFFF
        message.event = True
        message.release_writes += 1
        self.events += 1

    def on_write_completion(self, cycle, ident, entry):
        message = self.slots.get(ident)
        if message is not None and message.entry != entry:
            self.fail(cycle, f"completion entry of slot {ident} is {entry:08x}, expected {message.entry:08x}")

    def on_write_event(self, cycle, ident, entry):
        message = self.slots.get(ident)
        if message is None:
            return
        fields = (entry & 0xFFFF, (entry >> 16) & 0x1FF, (entry >> 32) & 0x1FF)
        if fields != (message.index, message.queue, message.slot) or entry >> 41:
            self.fail(cycle, f"event of slot {ident} holds {entry:032x}")

    def on_response(self, cycle, ident, resp):
        message = self.slots.get(ident)
        if message is None:
            self.pending_payload[ident] -= 1
            return
        if message.released:
            message.release_answers += 1
        else:
            message.answered += 1
            message.last_answer = cycle

    def on_credit(self, cycle, slot):
        message = self.slots.pop(slot, None)
        self.credits += 1
        if message is None:
            self.fail(cycle, f"credit for slot {slot}, which holds no message")
            return
        if self.event_window is not None and self.event_window[0] is message:
            self.close_window(cycle)
        if message.index == -1:
            if message.answered < message.issued:
                self.fail(cycle, f"credit for slot {slot} with payload responses outstanding")
            return
        if not message.released:
            self.fail(cycle, f"credit for slot {slot} before its completion was written")
        elif message.release_answers < message.release_writes:
            self.fail(cycle, f"credit for slot {slot} before the responses to its completion and event")

    def finish(self):
        self.close_window("end")
        for slot, message in self.slots.items():
            self.fail("end", f"slot {slot} never credited")
        for queue, model_queue in self.queues.items():
            if model_queue.pending:
                self.fail("end", f"queue {queue} still holds {len(model_queue.pending)} entries")


def parse(line):
    words = line.split()
    cycle = int(words[1])
    kind = words[2]
    fields = dict(word.split("=", 1) for word in words[3:])
    return cycle, kind, fields


def check(path, window=1000, warm=200):
    model = Model()
    handled = 0
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            if not line.startswith(PREFIX + " "):
                continue
            cycle, kind, fields = parse(line)
            number = lambda key, base=10: int(fields[key], base)
            if kind == "CTX":
                model.on_ctx(cycle, number("queue"), number("base", 16), number("size"), number("index"))
            elif kind in ("ENA", "DIS"):
                model.on_enable(cycle, number("queue"), kind == "ENA")
            elif kind == "ARMREQ":
                model.on_arm_request(cycle, number("queue"))
            elif kind == "ARM":
                model.on_arm(cycle, number("queue"))
            elif kind == "EVT":
                model.on_event_config(cycle, number("base", 16), number("size"), number("index"))
            elif kind == "PAY":
                model.on_pay(cycle, number("slot"), number("addr", 16), number("beats"))
            elif kind == "PAYX":
                pass
            elif kind == "CPL":
                model.on_cpl(cycle, number("slot"), number("queue"), number("arm"), number("entry", 16))
            elif kind == "AW":
                model.on_aw(cycle, number("id"), number("addr", 16), number("len"), number("user"))
            elif kind == "WC":
                model.on_write_completion(cycle, number("id"), number("entry", 16))
            elif kind == "WE":
                model.on_write_event(cycle, number("id"), number("entry", 16))
            elif kind == "B":
                model.on_response(cycle, number("id"), number("resp"))
            elif kind == "CRD":
                model.on_credit(cycle, number("slot"))
            else:
                model.fail(cycle, f"unknown log line: {line.strip()}")
            handled += 1
    if handled == 0:
        model.fail("end", "no transaction log in the file")
    model.finish()

    print(f"model: {handled} log lines, {len(model.completion_cycles)} completions, "
          f"{model.events} events, {model.credits} credits")
    cycles = model.completion_cycles
    if len(cycles) > warm + window:
        print(f"model: completions {warm} to {warm + window} written in {cycles[warm + window] - cycles[warm]} cycles")
    for error in model.errors[:40]:
        print(f"MODEL FAIL: {error}")
    if model.errors:
        print(f"MODEL FAIL: {len(model.errors)} departures from the model")
        return 1
    print("MODEL PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="check a testbench log against the model")
    check_parser.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "check":
        sys.exit(check(arguments.log))


if __name__ == "__main__":
    main()

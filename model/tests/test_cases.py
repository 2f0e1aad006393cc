import pathlib
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

import casefile
import frames
import generate_cases
import host
import cases_port_board
import cases_tx_disable
from engine import Engine, Event, PortConfig


class GeneratedCaseTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = pathlib.Path(tempfile.mkdtemp())
        cls.cases = generate_cases.build_all(["labels_three", "imposition", "results"])
        generate_cases.write_cases(cls.cases, cls.folder)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def test_parse_back(self):
        for case in self.cases:
            parsed = casefile.read_case(self.folder / case.name)
            self.assertEqual(parsed["params"]["variant"], case.variant)
            sent = sum(len(v) for v in parsed["rx"].values())
            self.assertEqual(sent, len(case.records))

    def test_deterministic(self):
        again = generate_cases.build_all(["labels_three"])
        self.assertEqual(again[0].files(), again[0].files())
        for name, text in again[0].files().items():
            self.assertEqual((self.folder / again[0].name / name).read_text(), text)

    def test_replay_from_files(self):
        """Load sram.txt and the setup writes into a fresh engine, and rerun rx_* to get tx_*."""
        for case in self.cases:
            parsed = casefile.read_case(self.folder / case.name)
            engine = Engine(hashed=parsed["params"]["variant"] == "hashed")
            engine.sram.words = dict(parsed["sram"])
            engine.ports = case.engine.ports
            engine.descriptors = case.engine.descriptors
            engine.rewrite = case.engine.rewrite
            engine.imposition = case.engine.imposition
            expected = {p: [(i, opts) for _, i, opts in parsed["tx"][p]] for p in range(8)}
            got = {p: [] for p in range(8)}
            for port in range(8):
                for _, frame, abort_at in parsed["rx"][port]:
                    outcome = engine.process(port, frame, abort=abort_at is not None)
                    if outcome.forwarded:
                        got[outcome.egress_port].append((port, [outcome.frame]))
            for port in range(8):
                by_ingress = lambda items, i: [o for n, o in items if n == i]
                for ingress in range(8):
                    self.assertEqual(by_ingress(got[port], ingress), by_ingress(expected[port], ingress))

    def test_reader_takes_fragments_and_read_lines(self):
        case = generate_cases.build_all(["fragment_after_request"])[0]
        folder = self.folder / "fragments"
        generate_cases.write_cases([case], folder)
        parsed = casefile.read_case(folder / case.name)
        self.assertIn(b"", [frame for _, frame, _ in parsed["rx"][2]])
        with open(folder / case.name / "host.txt") as handle:
            text = handle.read()
        (folder / case.name / "host.txt").write_text(text.replace("PHASE live", "AT_NS 5\nPHASE live"))
        with self.assertRaises(casefile.CaseFormatError):
            casefile.read_case(folder / case.name)
        shutil.rmtree(folder)

    def test_reader_rejects_bad_lines(self):
        name = self.cases[0].name
        for file_name, line in (("host.txt", "X 1 2"), ("rx_0.txt", "8 00"), ("tx_1.txt", "1 0g"),
                                ("params.txt", "ppm 1"), ("sram.txt", "00001"), ("host.txt", "RANGE 5 4 0201"),
                                ("host.txt", "RANGE 0 4"), ("host.txt", "RANGE 0 4 02x1"),
                                ("params.txt", "max_latency_ns"), ("params.txt", "max_latency_ns 2e3"),
                                ("params.txt", "reset_on core bogus 1 2"), ("params.txt", "reset_on rx3 sram_write 1 2"),
                                ("params.txt", "rx_stall 8 100 100"), ("params.txt", "rx_reset_at_ns 2"),
                                ("host.txt", "RESET core 100 first=bogus"), ("host.txt", "RESET rx1 100 later=sram_write"),
                                ("host.txt", "WAIT_RESET nowhere"), ("rx_0.txt", "12 00 wait_up wait_up"),
                                ("rx_0.txt", "12 00 er=1 er=2"), ("params.txt", "sram_reads"),
                                ("params.txt", "sram_reads 1.5"), ("params.txt", "burst_frames 8 1"),
                                ("params.txt", "burst_frames 0"), ("params.txt", "burst_frames 0 0"),
                                ("params.txt", "metastable 50"), ("params.txt", "metastable 0 25"),
                                ("params.txt", "metastable 50 101"), ("params.txt", "ppm_ramp 8 0 100 -5"),
                                ("params.txt", "ppm_ramp 1 0 100"), ("params.txt", "rx_reset_at_ns 1 -5.5"),
                                ("host.txt", "READ 1b 0050 2 0 0 0"), ("host.txt", "READ 0c 0050 1 0 0"),
                                ("host.txt", "READ 0b 0050 41" + " 0 0" * 0x41), ("host.txt", "MAX peak 0 1"),
                                ("host.txt", "READ 1b 0050 1 0 0 keep=peak\nMAX peak 0 0"),
                                ("host.txt", "AT_NS 1.5"), ("rx_0.txt", "12 - er=0"), ("rx_0.txt", "12 -- ")):
            copy = self.folder / "bad"
            if copy.exists():
                shutil.rmtree(copy)
            shutil.copytree(self.folder / name, copy)
            with open(copy / file_name, "a") as handle:
                handle.write(line + "\n")
            with self.assertRaises(casefile.CaseFormatError, msg=f"{file_name}: {line}"):
                casefile.read_case(copy)
        shutil.rmtree(self.folder / "bad")


class CounterCheckTest(unittest.TestCase):
    def final_reads(self, case):
        return [line for line in case.files()["host.txt"].split("PHASE final")[1].splitlines()
                if line.startswith(("R ", "RANGE "))]

    def test_no_read_checks_nothing(self):
        for case in generate_cases.build_all(["egress_congestion", "rx_clock_stop_even", "reset_lookup"]):
            for line in self.final_reads(case):
                tokens = line.split()
                if tokens[0] == "R":
                    self.assertNotEqual(int(tokens[3], 16), 0, line)
                else:
                    self.assertLessEqual(int(tokens[1], 16), int(tokens[2], 16), line)

    def test_clock_loss_exact_per_stop(self):
        case, = generate_cases.build_all(["rx_clock_stop_odd"])
        lines = self.final_reads(case)
        for port in range(8):
            self.assertIn(f"R {0x200 + 32 * port + 18:04x} 00000002 ffffffff", lines)

    def test_congestion_exact(self):
        case = generate_cases.build_all(["egress_congestion"])[0]
        lines = self.final_reads(case)
        self.assertIn("R 0201 0000000f ffffffff", lines)
        self.assertIn("R 0210 00000031 ffffffff", lines)
        self.assertFalse([line for line in lines if line.startswith("RANGE")])

    def test_admissions_follow_latency(self):
        # Eight frames fill the queue. A ninth ready 12.45 us later fits only if the first has left by then.
        burst = [(0.0, 1532, 1532)] * 8 + [(12450.0, 1532, 1532)]
        self.assertEqual(generate_cases.egress_admissions(burst, 16, 0, True), 9)
        self.assertEqual(generate_cases.egress_admissions(burst, 1000, 0, True), 8)

    def test_sum_refuses_silent_losses(self):
        case, = generate_cases.build_all(["reset_core"])[:1]
        with self.assertRaises(ValueError):
            case.sum_range([("event", 0, casefile.Event.RX_OK)])

    def test_sum_is_exact_where_a_count_moves(self):
        case = generate_cases.build_all(["retarget_fence"])[0]
        packets = [("packets", 4 << 9 | 7), ("packets", 4 << 9 | 8)]
        low, high = case.counter_ranges()
        self.assertLess(low[packets[0]], high[packets[0]])
        self.assertEqual(case.sum_range(packets), (36, 36))

    def test_byte_sum_reads_each_packets_word_first(self):
        case = generate_cases.build_all(["retarget_fence"])[0]
        ranges = [line for line in self.final_reads(case) if line.startswith("RANGE")]
        self.assertIn("601c 601d 6020 6021", ranges[-1])

    def test_identical_frames_from_two_ports_refused(self):
        case, rng, shadows = generate_cases.network_case("identical", "direct", tables_used=(0,))
        shadows[0].insert(0x123, generate_cases.result_terminate(4, 1))
        case.go_live()
        for port in (0, 1):
            case.send(port, generate_cases.labeled(port, [0x123], 64, rng, seed=7))
        with self.assertRaises(ValueError):
            case.expected_tx()


class SramReadTest(unittest.TestCase):
    def reads_line(self, case):
        lines = case.files()["host.txt"].split("PHASE final")[1].splitlines()
        return [line for line in lines
                if line.startswith("R 0052 ") or line.startswith("RANGE ") and line.split()[3:] == ["0052"]]

    def test_exact_per_variant(self):
        direct, hashed = generate_cases.build_all(["labels_three"])
        self.assertEqual(self.reads_line(direct), ["R 0052 00000048 ffffffff"])
        self.assertEqual(self.reads_line(hashed), ["R 0052 00000090 ffffffff"])

    def test_both_variants_take_one_or_two_reads_per_label(self):
        case, = generate_cases.build_all(["rx_errors"])
        self.assertEqual(self.reads_line(case), ["RANGE 0000001c 00000038 0052"])

    def test_no_lookup_reads_nothing(self):
        for case in generate_cases.build_all(["imposition", "network_not_mpls", "rx_clock_stop_even"]):
            self.assertEqual(self.reads_line(case), ["R 0052 00000000 ffffffff"], case.name)

    def core_reset_case(self, at_ns):
        case, rng, shadows = generate_cases.network_case("core_reads", "hashed", tables_used=(0,))
        shadows[0].insert(0x123, generate_cases.result_terminate(4, 1))
        case.go_live()
        case.params.append(f"core_reset_at_ns {at_ns}")
        for k in range(10):
            case.send(0, generate_cases.labeled(0, [0x123], 64, rng, seed=k), gap=1000)
        return case

    def test_core_reset_clears_count(self):
        # ten frames, one every 8.6 us, the fifth overlapping a reset at 44 us
        self.assertEqual(self.reads_line(self.core_reset_case(200000)), ["R 0052 00000000 ffffffff"])
        self.assertEqual(self.reads_line(self.core_reset_case(0)), ["R 0052 00000014 ffffffff"])
        self.assertEqual(self.reads_line(self.core_reset_case(44000)), ["RANGE 0000000a 0000000c 0052"])

    def pin_reads(self, case):
        lines = [line for line in case.files()["params.txt"].splitlines() if line.startswith("sram_reads ")]
        return [int(line.split()[1]) for line in lines]

    def test_pin_reads_equal_register_count(self):
        for case in generate_cases.build_all(["entropy_positions", "entropy_edges"]):
            count, = self.pin_reads(case)
            self.assertEqual(self.reads_line(case), [f"R 0052 {count:08x} ffffffff"], case.name)

    def test_pin_reads_skip_pairs_and_empty_slots(self):
        # [L1, ELI, EL, L2, L3, L4, L5] then L6 with S = 1: five labels read, the pair and the vacated slots never
        case, rng, shadows = generate_cases.network_case("open_stack", "hashed", tables_used=(0, 1, 2, 3, 4))
        labels = [0x123, 0x11, 0x12, 0x13, 0x14]
        for level, label in enumerate(labels):
            shadows[level].insert(label, generate_cases.result_next(level + 1))
        case.go_live()
        case.count_pin_reads()
        entries = labels[:1] + frames.entropy_pair(0x777) + labels[1:] + [0x15]
        case.send(0, frames.mpls_frame(1, 2, entries, 64, (5, 0)))
        case.send(0, frames.mpls_frame(1, 2, frames.entropy_pair(0x777), 64))
        self.assertEqual(self.pin_reads(case), [2 * 5])

    def test_pin_reads_refused_where_not_exact(self):
        with self.assertRaises(ValueError):
            self.core_reset_case(44000).exact_pin_reads()
        case, = generate_cases.build_all(["rx_errors"])
        with self.assertRaises(ValueError):
            case.exact_pin_reads()


class NewLossTest(unittest.TestCase):
    def test_fifo_full_frame_counts_only_its_drop(self):
        case, rng = generate_cases.new_case("fifo", "both")
        generate_cases.all_attachment(case, rng)
        case.go_live()
        record = case.send(2, generate_cases.customer_frame(2, 64, seed=1), fifo_full=True)
        self.assertEqual(record.alternatives(), [{("event", 2, Event.RX_FIFO_FULL): 1}])
        self.assertEqual(case.expected_tx()[3], [])

    def test_sram_words_counts_register_pairs(self):
        program = host.HostProgram()
        program.write(host.REG_SRAM_ADDR, 5)
        program.write(host.REG_SRAM_WDATA, 1)
        program.write(host.REG_SRAM_WDATA, 2)
        program.write(host.REG_SRAM_WDATA, 3)
        program.sram_writes([(9, 0x123456789)])
        self.assertEqual(program.sram_words(), 2)

    def test_testbench_time(self):
        program = host.HostProgram()
        program.phase = "live"
        program.write(host.REG_SCRATCH, 1)
        program.wait_ns(1000)
        program.reset("core", 500)
        self.assertEqual(host.testbench_ns(program.phases["live"]), 300 + 56 * 100 + 1000)


class TransmitDisableTest(unittest.TestCase):
    def final_reads(self, case):
        return [line for line in case.files()["host.txt"].split("PHASE final")[1].splitlines()
                if line.startswith(("R ", "RANGE "))]

    def disabled_case(self):
        case, rng, shadows = generate_cases.network_case("disabled", "direct", tables_used=(0,))
        shadows[0].insert(0x123, generate_cases.result_terminate(4, 1))
        case.port(4, PortConfig(mac=generate_cases.port_mac(4), enable=False))
        case.go_live()
        return case, rng

    def test_refused_frame_never_counts_egress_full(self):
        case, rng = self.disabled_case()
        case.send(0, generate_cases.labeled(0, [0x123], 64, rng, seed=1), losses={casefile.EGRESS_FULL})
        low, high = case.counter_ranges()
        self.assertEqual(high[("event", 4, Event.EGRESS_FULL)], 0)
        self.assertEqual((low[("event", 4, Event.TX_DISABLED)], high[("packets", 4 << 9 | 1)]), (1, 0))

    def test_count_read_only_when_a_frame_may_meet_it(self):
        address = host.event_register(4, Event.TX_DISABLED)
        case, = generate_cases.build_all(["labels_one"])[:1]
        self.assertFalse([line for line in self.final_reads(case) if f" {address:04x}" in line])
        case, rng = self.disabled_case()
        case.send(0, generate_cases.labeled(0, [0x123], 64, rng, seed=1))
        self.assertIn(f"R {address:04x} 00000001 ffffffff", self.final_reads(case))

    def test_line_meets_each_write_once(self):
        line = cases_port_board.EgressLine(True, [(50000.0, False), (100000.0, True)])
        wire = 84
        self.assertEqual(line.meet(10000.0, wire), [(True, True)])
        self.assertEqual(line.meet(46000.0, wire), [(False, False), (True, False), (True, True)])
        self.assertEqual(line.meet(60000.0, wire), [(False, False)])
        self.assertEqual(line.meet(97000.0, wire), [(False, False), (False, True), (True, True)])
        self.assertEqual(line.meet(103000.0, wire), [(True, True)])
        with self.assertRaises(ValueError):
            cases_port_board.EgressLine(True, [(50000.0, False), (53000.0, True)]).meet(48000.0, wire)

    def test_queued_frame_meets_the_write_at_the_head(self):
        # a long frame on the line from 30 us holds a minimum frame behind it past a write at 39 us
        line = cases_port_board.EgressLine(True, [(39000.0, False)])
        self.assertEqual(line.meet(30000.0, 1556), [(True, True)])
        self.assertEqual(line.meet(30700.0, 84), [(True, False)])

    def test_port_enable_exact_on_both_sides(self):
        for case in generate_cases.build_all(["port_enable"]):
            lines = self.final_reads(case)
            for port, counter in ((1, 0x601), (6, 6 << 9)):
                address = host.event_register(port, Event.TX_DISABLED)
                read, = [line for line in lines if line.startswith(f"R {address:04x} ")]
                self.assertGreater(int(read.split()[2], 16), cases_port_board.QUEUED)
                discarded = [r for r in case.records if any(o.reason == Event.TX_DISABLED and o.tunnel
                                                           and o.tunnel[0] == counter for o in r.outcomes)]
                self.assertEqual(len(discarded), cases_port_board.QUEUED)
            self.assertFalse([line for line in lines if line.startswith("RANGE")])
            for port in (1, 6):
                self.assertFalse([line for line in case.expected_tx()[port] if line.startswith("?")])

    def test_line_rate_case(self):
        for case in generate_cases.build_all(["tx_disable_line_rate"]):
            flood = [r for r in case.records if r.port in cases_tx_disable.FLOODING]
            address = host.event_register(cases_tx_disable.DISABLED, Event.TX_DISABLED)
            self.assertIn(f"R {address:04x} {len(flood):08x} ffffffff", self.final_reads(case))
            live = case.host.phases["live"]
            (low, high), = [(op[1], op[2]) for op in live if op[0] == "RANGE" and op[3] == [address]]
            self.assertLess(0, low)
            self.assertLess(high, len(flood))
            self.assertEqual(case.expected_tx()[cases_tx_disable.DISABLED], [])
            self.assertTrue(all(r.outcomes[0].refused for r in flood))


class CommittedCaseTest(unittest.TestCase):
    def test_committed_cases_match_generator(self):
        folder = generate_cases.CASES
        if not generate_cases.generated_folders(folder):
            self.fail(f"no generated cases in {folder}")
        self.assertEqual(generate_cases.check(folder), [])


if __name__ == "__main__":
    unittest.main()

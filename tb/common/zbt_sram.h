// Pipelined ZBT SRAM, 512K x 36, seen from its pins with board delays
#pragma once
#include <algorithm>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

// Delays in picoseconds, all of them assumed figures of the SRAM interface
// budget. clock_path is the FPGA clock to pad of sram_clk plus its trace and
// moves every SRAM edge, data_path is the DQ trace, enable_path is the clock
// to pad of the DQ tristate registers (sram_dq_t).
struct ZbtTiming {
  uint64_t clock_path_ps = 4100;
  uint64_t data_path_ps = 500;
  uint64_t enable_path_ps = 3600;
  uint64_t clock_to_data_ps = 3500;   // tKQ, 166 MHz part
  uint64_t data_hold_ps = 1500;       // tKQX
  uint64_t low_z_ps = 1000;           // tKQLZ, minimum
  uint64_t high_z_ps = 3500;          // tKQHZ, maximum
  uint64_t input_setup_ps = 300;      // FPGA input register
  uint64_t input_hold_ps = 600;
  uint64_t sram_setup_ps = 1500;      // tS
  uint64_t sram_hold_ps = 500;        // tH

  // Die-wide corners (typical, fast, slow with the 133 MHz part) and the two
  // mixed ones, in which the tristate registers are 0.5 ns off the clock
  // output in the direction that hurts a turn: early_enable for a read
  // followed by a write, late_enable for a write followed by a read. Broken
  // is a board a whole clock slower than budgeted, which a testbench must
  // reject.
  static bool corner(const std::string& name, ZbtTiming& timing) {
    timing = ZbtTiming();
    if (name == "fast") {
      timing.clock_path_ps = 3300;
      timing.data_path_ps = 300;
      timing.enable_path_ps = 3000;
    } else if (name == "slow") {
      timing.clock_path_ps = 5100;
      timing.data_path_ps = 600;
      timing.enable_path_ps = 4500;
      timing.clock_to_data_ps = 4200;
    } else if (name == "early_enable") {
      timing.clock_path_ps = 5100;
      timing.data_path_ps = 600;
      timing.enable_path_ps = 4000;
      timing.clock_to_data_ps = 4200;
    } else if (name == "late_enable") {
      timing.clock_path_ps = 3300;
      timing.data_path_ps = 600;
      timing.enable_path_ps = 3500;
    } else if (name == "broken") {
      timing.clock_path_ps = 12100;
    } else if (name != "typical") {
      return false;
    }
    return true;
  }
};

struct ZbtPins {
  uint32_t address = 0;
  bool ce_n = true, we_n = true, oe_n = false, adv_ld = false, cke_n = false;
  uint8_t bw_n = 0;
  uint64_t dq_out = 0, dq_enable = 0;   // FPGA side, enable per bit
};

struct SramWrite {
  uint64_t time_ps;   // sram_clk edge at the FPGA
  uint32_t address;
  uint64_t word;
};

// Both sides on the data bus at once, each at its own pins
struct Contention {
  uint64_t sram_on_ps, sram_off_ps;
  uint64_t fpga_on_ps, fpga_off_ps;
  uint64_t overlap_ps;
  bool read_to_write;   // the SRAM was driving first
};

class ZbtSram {
 public:
  static constexpr uint32_t kWords = 1u << 19;
  static constexpr uint64_t kMask36 = (uint64_t(1) << 36) - 1;
  // on the bus outside a read's valid window, equal to no SRAM word of ours
  static constexpr uint64_t kInvalid = 0xF0BADBAD5ull;

  explicit ZbtSram(const ZbtTiming& timing = ZbtTiming()) : timing_(timing), data_(kWords, 0), written_(kWords, false) {}

  const ZbtTiming& timing() const { return timing_; }

  // Rising edge of the sram_clk pin, with the values that the FPGA pins show
  // at that moment in a zero-delay simulation. The SRAM itself sees the edge
  // clock_path later, and our output budget covers its setup and hold there.
  void rising_edge(uint64_t time_ps, const ZbtPins& pins) {
    // Simulated registers start at random and show a command in the first
    // cycle, while the real pins float high until configuration ends. The
    // part therefore takes no command before it has seen one deselect.
    if (!awake_) {
      if (pins.ce_n) awake_ = true;
      else commands_before_wake++;
      return;
    }
    const uint64_t edge = time_ps + timing_.clock_path_ps;

    // write data of the write two edges back
    if (pending_[1].write) {
      uint64_t needed = 0;
      for (int b = 0; b < 4; b++)
        if (!((pending_[1].bw_n >> b) & 1)) needed |= uint64_t(0x1FF) << (9 * b);
      if ((pins.dq_enable & needed) != needed) {
        undriven_writes++;
        undriven_write_times.push_back(time_ps);
      } else {
        // Our drivers must be on at the SRAM pins tS before its edge.
        if (!fpga_driving_ || fpga_on_ps_ + timing_.data_path_ps + timing_.sram_setup_ps > edge) late_write_drive(time_ps);
        last_write_edge_ps_ = edge;
        uint64_t& cell = data_[pending_[1].address];
        cell = ((cell & ~needed) | (pins.dq_out & needed)) & kMask36;
        written_[pending_[1].address] = true;
        writes.push_back({time_ps, pending_[1].address, cell});
      }
    }
    if (pins.dq_enable && !pending_[1].write && !stray_drives++) first_stray_ps = time_ps;

    // data of the read from the previous edge leaves the output register now
    Output& last = outputs_[(next_output_ + 1) & 1];
    if (last.valid_to_ps == kOpen)
      last.valid_to_ps = edge + timing_.data_hold_ps + timing_.data_path_ps - timing_.input_hold_ps;
    if (pending_[0].read) {
      Output& out = outputs_[next_output_++ & 1];
      out.valid_from_ps = edge + timing_.clock_to_data_ps + timing_.data_path_ps + timing_.input_setup_ps;
      out.valid_to_ps = kOpen;
      out.value = data_[pending_[0].address];
      if (!written_[pending_[0].address]) unwritten_reads++;
      if (!sram_driving_) {
        sram_driving_ = true;
        sram_on_ps_ = edge + timing_.low_z_ps;
      }
    } else if (sram_driving_) {
      sram_driving_ = false;
      close_sram_drive(edge + timing_.high_z_ps);
    }

    // new command
    pending_[1] = pending_[0];
    pending_[0] = Access();
    if (pins.cke_n || pins.adv_ld || pins.oe_n) {
      protocol_errors++;
      return;
    }
    if (!pins.ce_n) {
      if (pins.we_n && pending_[1].write) write_read_turns++;
      pending_[0].address = pins.address & (kWords - 1);
      pending_[0].write = !pins.we_n;
      pending_[0].read = pins.we_n;
      pending_[0].bw_n = pins.bw_n;
      if (pins.we_n) reads++;
    }
  }

  // The FPGA's output enable as its register shows it, called whenever it
  // may have changed. It reaches the pins enable_path later.
  void fpga_enable(uint64_t time_ps, uint64_t enable) {
    bool on = enable != 0;
    if (on == fpga_driving_) return;
    fpga_driving_ = on;
    if (on) fpga_on_ps_ = time_ps + timing_.enable_path_ps;
    else close_fpga_drive(time_ps + timing_.enable_path_ps);
  }

  // What the SRAM puts on DQ as the FPGA's input register needs it: the read
  // word from tSU before until tH after the sample, otherwise kInvalid, so
  // a capture on the wrong edge shows up as bad data.
  uint64_t dq(uint64_t time_ps) const {
    for (const auto& out : outputs_)
      if (time_ps >= out.valid_from_ps && time_ps < out.valid_to_ps) return out.value;
    return kInvalid & kMask36;
  }

  // The level on the FPGA's input side: its own drive where enabled.
  uint64_t resolve(uint64_t time_ps, const ZbtPins& pins) const {
    return ((dq(time_ps) & ~pins.dq_enable) | (pins.dq_out & pins.dq_enable)) & kMask36;
  }

  // Next time after time_ps at which dq() changes, or ~0.
  uint64_t next_change_ps(uint64_t time_ps) const {
    uint64_t next = kOpen;
    for (const auto& out : outputs_)
      for (uint64_t t : {out.valid_from_ps, out.valid_to_ps})
        if (t > time_ps && t < next) next = t;
    return next;
  }

  uint64_t peek(uint32_t address) const { return data_[address & (kWords - 1)]; }

  std::vector<SramWrite> writes;
  uint64_t reads = 0;
  uint64_t unwritten_reads = 0;
  uint64_t undriven_writes = 0;   // write cycles where the FPGA left enabled bytes floating
  std::vector<uint64_t> undriven_write_times;
  uint64_t late_write_drives = 0;   // of those, driven too late or too short for tS and tH
  uint64_t stray_drives = 0;      // FPGA driving at an edge without write data
  uint64_t first_stray_ps = 0;
  uint64_t write_read_turns = 0;  // read right after a write
  uint64_t protocol_errors = 0;   // CKE_N, ADV_LD or OE_N not held low
  uint64_t commands_before_wake = 0;
  uint64_t contention = 0;
  uint64_t read_write_contention = 0;   // of those, the SRAM driving first
  std::vector<Contention> contentions;   // the first few

 private:
  static constexpr uint64_t kOpen = ~uint64_t(0);
  static constexpr size_t kKeptContentions = 16;

  struct Access {
    bool read = false, write = false;
    uint32_t address = 0;
    uint8_t bw_n = 0;
  };
  struct Output {
    uint64_t valid_from_ps = kOpen, valid_to_ps = kOpen;
    uint64_t value = 0;
  };
  struct Drive {
    uint64_t on_ps, off_ps;
  };

  // Data that is not driven for tS and tH around the edge is as good as
  // floating, so it counts as an undriven write too.
  void late_write_drive(uint64_t time_ps) {
    late_write_drives++;
    undriven_writes++;
    undriven_write_times.push_back(time_ps);
  }

  // Each pair of drives is compared once, when the later of the two ends.
  void close_sram_drive(uint64_t off_ps) {
    Drive drive{sram_on_ps_, off_ps};
    for (const auto& other : fpga_drives_) overlap(drive, other);
    keep(sram_drives_, drive);
  }
  void close_fpga_drive(uint64_t off_ps) {
    if (last_write_edge_ps_ && off_ps + timing_.data_path_ps < last_write_edge_ps_ + timing_.sram_hold_ps)
      late_write_drive(off_ps);
    last_write_edge_ps_ = 0;
    Drive drive{fpga_on_ps_, off_ps};
    for (const auto& other : sram_drives_) overlap(other, drive);
    keep(fpga_drives_, drive);
  }
  // A driver's last level stays on the line for one trace delay after it lets
  // go, so the other side must not come on at its own pin before then.
  void overlap(const Drive& sram, const Drive& fpga) {
    uint64_t line = timing_.data_path_ps;
    uint64_t from = std::max(sram.on_ps, fpga.on_ps), to = std::min(sram.off_ps + line, fpga.off_ps + line);
    if (from >= to) return;
    contention++;
    if (sram.on_ps < fpga.on_ps) read_write_contention++;
    if (contentions.size() < kKeptContentions)
      contentions.push_back({sram.on_ps, sram.off_ps, fpga.on_ps, fpga.off_ps, to - from, sram.on_ps < fpga.on_ps});
  }
  static void keep(std::vector<Drive>& drives, const Drive& drive) {
    drives.push_back(drive);
    if (drives.size() > 8) drives.erase(drives.begin());
  }

  ZbtTiming timing_;
  std::vector<uint64_t> data_;
  std::vector<bool> written_;
  Access pending_[2];
  Output outputs_[2];
  uint64_t next_output_ = 0;
  bool awake_ = false;
  bool sram_driving_ = false, fpga_driving_ = false;
  uint64_t sram_on_ps_ = 0, fpga_on_ps_ = 0;
  uint64_t last_write_edge_ps_ = 0;
  std::vector<Drive> sram_drives_, fpga_drives_;
};

}  // namespace tb

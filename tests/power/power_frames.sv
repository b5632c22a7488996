// Frames of the power bench's loaded run and the egress the reference model expects
module power_frames;
  import ifr_pkg::*;
  import ifr_model_pkg::*;
  import ifr_frames_pkg::*;

  localparam int FRAMES = 400;
  localparam int SEED = 7;

  ifr_model   model;
  ifr_traffic traffic;
  int         ingress_file;
  int         egress_file;
  int         ingress_beats;
  int         egress_beats;
  int         frames;
  longint     line_bytes;

  // One line a beat, as in the rate-switch frames: batch, start, end, empty,
  // SOF, EOF, port, CP, two zero bits and the data, 152 bits in all. Batch 0
  // is the setup and batch 1 the paced traffic.
  function automatic logic [151:0] beat_word(int batch, ifr_frame frame, int beat);
    logic [127:0] data;
    int           last;
    int           at;
    data = '0;
    last = frame.beats() - 1;
    for (int lane = 0; lane < 16; lane++) begin
      at = 16 * beat + lane;
      if (at < frame.data.size()) begin
        data[8*lane +: 8] = frame.data[at];
      end
    end
    return {8'(batch), beat == 0, beat == last, beat == last ? frame.empty() : 2'd0, frame.sof, frame.eof,
            frame.port, frame.cp, 2'b00, data};
  endfunction

  function automatic void send(int batch, ifr_frame frame);
    ifr_frame expected;
    expected = model.process(frame);
    for (int beat = 0; beat < frame.beats(); beat++) begin
      $fdisplay(ingress_file, "%038x", beat_word(batch, frame, beat));
      ingress_beats++;
    end
    for (int beat = 0; beat < expected.beats(); beat++) begin
      $fdisplay(egress_file, "%038x", beat_word(batch, expected, beat));
      egress_beats++;
    end
    if (batch == 1) begin
      line_bytes += frame.data.size() + 32;
    end
    frames++;
  endfunction

  initial begin
    string folder;
    string name;
    if (!$value$plusargs("out=%s", folder)) begin
      $fatal(1, "power_frames: no +out= folder");
    end
    random_seed(SEED);
    bench_failed = 1'b0;
    model = new();
    traffic = new();
    ingress_file = $fopen({folder, "/ingress.hex"}, "w");
    egress_file = $fopen({folder, "/egress.hex"}, "w");
    if (ingress_file == 0 || egress_file == 0) begin
      $fatal(1, "power_frames: cannot write to %s", folder);
    end
    ingress_beats = 0;
    egress_beats = 0;
    frames = 0;
    line_bytes = 0;

    // Contexts, port VF_IDs, devices and templates
    traffic.configure_topology();
    while (traffic.queue.size() != 0) begin
      send(0, traffic.queue.pop_front().ingress);
    end

    // Mixed traffic with rewrites and configuration reads
    for (int index = 0; index < FRAMES; index++) begin
      send(1, traffic.mixed_frame(1'b1, name));
    end

    $fclose(ingress_file);
    $fclose(egress_file);
    if (bench_failed) begin
      $fatal(1, "power_frames: frame builders failed");
    end
    $display("power_frames: %0d frames, %0d ingress and %0d egress beats, %0d line bytes of traffic", frames,
             ingress_beats, egress_beats, line_bytes);
    $finish;
  end
endmodule

// Reduced-raster source with timing codes, shared by the video unit testbenches

// Sample s of line v, with EAV at s = 0 and the active words last in the line
function automatic logic [19:0] source_word(
  input int v, input int s, input int h_total, input int h_active,
  input int v_start, input int v_active
);
  int       blank;
  int       k;
  logic     vertical;
  logic [9:0] xyz_eav, xyz_sav, y, c;
  blank    = h_total - h_active;
  vertical = !(v >= v_start && v < v_start + v_active);
  xyz_eav  = {1'b1, 1'b0, vertical, 1'b1, vertical ^ 1'b1, 1'b1, vertical, vertical ^ 1'b1, 2'b00};
  xyz_sav  = {1'b1, 1'b0, vertical, 1'b0, vertical, 1'b0, vertical, vertical, 2'b00};
  if (s == 0 || s == blank - 4)      return {10'h3FF, 10'h3FF};
  if (s == 1 || s == 2 || s == blank - 3 || s == blank - 2) return 20'h00000;
  if (s == 3)                        return {xyz_eav, xyz_eav};
  if (s == blank - 1)                return {xyz_sav, xyz_sav};
  if (s < blank || vertical)         return {10'h040, 10'h200};
  k = (s - blank) / 2;
  if ((s - blank) % 2 == 0) begin
    y = 10'(64 + (v * 64 + k) % 896);
    c = 10'(64 + k % 896);
  end else begin
    y = 10'(65 + (v * 64 + k) % 896);
    c = 10'(64 + v % 896);
  end
  return {y, c};
endfunction

// CORDIC angle table

package hxe_cordic_pkg;

  // Return round(atan(2^-index) / (2 pi) * 2^24), the angle in turns scaled by 2^24
  function automatic int atan24(int index);
    int angle;
    case (index)
      0: angle = 2097152;
      1: angle = 1238021;
      2: angle = 654136;
      3: angle = 332050;
      4: angle = 166669;
      5: angle = 83416;
      6: angle = 41718;
      7: angle = 20860;
      8: angle = 10430;
      9: angle = 5215;
      10: angle = 2608;
      11: angle = 1304;
      12: angle = 652;
      13: angle = 326;
      14: angle = 163;
      15: angle = 81;
      16: angle = 41;
      17: angle = 20;
      18: angle = 10;
      19: angle = 5;
      20: angle = 3;
      21: angle = 1;
      22: angle = 1;
      23: angle = 0;
      default: angle = 0;
    endcase
    return angle;
  endfunction

  // Round an angle to a precision of bits
  function automatic int atan_angle(int bits, int index);
    return (atan24(index) + (1 << (23 - bits))) >>> (24 - bits);
  endfunction

endpackage

module scan_tie (
  inout wire scan_en
);

  pulldown (scan_en);

endmodule

// The unit bench leaves scan_en open, and an open test enable lets every gate pass an
// unknown edge. The pull-down holds it low, so the gates are tested as in functional mode.
bind lag_accumulator scan_tie u_scan_tie (.scan_en (scan_en));

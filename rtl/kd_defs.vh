// Shared constants of the framer.
`ifndef KD_DEFS_VH
`define KD_DEFS_VH

// VARIANTS
`define KD_STD 0
`define KD_XPN 1

// FRAME STREAM CONTROL CODES
`define KD_CTL_DATA2 2'b00
`define KD_CTL_DATA1 2'b01
`define KD_CTL_END   2'b10
`define KD_CTL_HEAD  2'b11

// END WORD FIELDS
`define KD_END_GOOD   15
`define KD_END_FCS    14
`define KD_END_LONG   13
`define KD_END_OVF    12

// BLOCK KINDS
`define KD_KIND_A 2'd0
`define KD_KIND_C 2'd1
`define KD_KIND_L 2'd2

// FRAME LIMITS, BYTES WITH FCS
`define KD_CLIENT_MAX 2000
`define KD_WAN_MAX    2032
`define KD_MIN_FRAME  64
`define KD_HEAD_STAG  68                                 // S-tagged frames below this give their length in HEAD
`define KD_HOST_RX_MAX 2000                               // host RX frame with FCS

// SECTAG
`define KD_ETYPE_MACSEC 16'h88E5
`define KD_ETYPE_VLAN   16'h8100
`define KD_ETYPE_STAG   16'h88A8
`define KD_ETYPE_EAPOL  16'h888E

// PIPELINE LATENCIES, CORE CYCLES
`define KD_AES_LAT_STD 34
`define KD_AES_LAT_XPN 46
`define KD_GHASH_LAT   6

`endif

# Bad RTL copies for the reset-domain check
# Usage: tclsh tests/cases/reset_domains_bad.tcl RTL_DIR OUT_DIR
# Each case writes a copy of the RTL to OUT_DIR/CASE: async_link (every link reset asserts at once on the other
# domain's reset, as a plain reset synchronizer does), event_receiver (rst_pix_n clears the core's event receiver
# and timing link at once while the core keeps running), clut_write_reset (the core reset clears a CLUT SRAM's write
# address register at once) and unreadable (a statement cut short in mdc_clut).
lassign $argv rtl_dir out

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# copy the RTL and replace one piece of text in one file
proc make_case {rtl_dir out name file old new} {
    set folder [file join $out $name]
    file delete -force $folder
    file mkdir $folder
    foreach path [glob -directory $rtl_dir *.v] {
        file copy $path $folder
    }
    set text [read_file [file join $folder $file]]
    if {[string first $old $text] < 0} {
        error "reset_domains_bad: text for case $name not found in $file"
    }
    set position [string first $old $text]
    set text [string replace $text $position [expr {$position + [string length $old] - 1}] $new]
    write_file [file join $folder $file] $text
    puts "reset_domains_bad: wrote $folder"
}

# assert every link reset at once on either reset
make_case $rtl_dir $out async_link mdc_link_reset.v \
    "  always @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_remote_n;" \
    "  wire rst_either_n = rst_local_n & rst_remote_n;

  always @(posedge clk or negedge rst_either_n) begin
    if (!rst_either_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;"

# clear the core's event receiver and timing link at once on rst_pix_n
make_case $rtl_dir $out event_receiver misty_dc.v \
    "    .link_pix_rst_n      (core_link_pix_rst_n)," \
    "    .link_pix_rst_n      (core_link_pix_rst_n & rst_pix_n),"

# give the CLUT's write address register back its clear by the core reset, which changes an SRAM write pin at once
make_case $rtl_dir $out clut_write_reset mdc_clut.v \
    "    always @(posedge clk_core) begin
        ram_write_address <= head\[39:32\];
        ram_write_data <= head\[31:0\];
    end" \
    "    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            ram_write_address <= 8'd0;
        else
            ram_write_address <= head\[39:32\];
    end

    always @(posedge clk_core) begin
        ram_write_data <= head\[31:0\];
    end"

# cut a statement short
make_case $rtl_dir $out unreadable mdc_clut.v \
    "    assign clut_write_ready = queue_rst_n && !queue_full;" \
    "    assign clut_write_ready = queue_rst_n && !queue_full"

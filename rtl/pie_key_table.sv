module pie_key_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         bist_select,
    input  logic         bist_start,
    input  logic         rx_enable,
    input  logic         rx_write,
    input  logic [7:0]   rx_address,
    input  logic         tx_enable,
    input  logic         tx_write,
    input  logic [7:0]   tx_address,
    input  logic [127:0] write_data,
    output logic [127:0] rx_read_data,
    output logic [127:0] tx_read_data,
    output logic [1:0]   bist_done,
    output logic [1:0]   bist_fail
);

    logic         rx_march_enable;
    logic         rx_march_write;
    logic [7:0]   rx_march_address;
    logic [127:0] rx_march_data;
    logic         tx_march_enable;
    logic         tx_march_write;
    logic [7:0]   tx_march_address;
    logic [127:0] tx_march_data;

    // receive copy
    pie_march #(
        .WIDTH (128)
    ) u_march_rx (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (bist_start),
        .busy           (),
        .done           (bist_done[0]),
        .fail           (bist_fail[0]),
        .ram_enable     (rx_march_enable),
        .ram_write      (rx_march_write),
        .ram_address    (rx_march_address),
        .ram_write_data (rx_march_data),
        .ram_read_data  (rx_read_data)
    );

    pie_sram_256x128 u_copy_rx (
        .clk        (clk),
        .enable     (bist_select ? rx_march_enable : rx_enable),
        .write      (bist_select ? rx_march_write : rx_write),
        .address    (bist_select ? rx_march_address : rx_address),
        .write_data (bist_select ? rx_march_data : write_data),
        .read_data  (rx_read_data)
    );

    // transmit copy
    pie_march #(
        .WIDTH (128)
    ) u_march_tx (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (bist_start),
        .busy           (),
        .done           (bist_done[1]),
        .fail           (bist_fail[1]),
        .ram_enable     (tx_march_enable),
        .ram_write      (tx_march_write),
        .ram_address    (tx_march_address),
        .ram_write_data (tx_march_data),
        .ram_read_data  (tx_read_data)
    );

    pie_sram_256x128 u_copy_tx (
        .clk        (clk),
        .enable     (bist_select ? tx_march_enable : tx_enable),
        .write      (bist_select ? tx_march_write : tx_write),
        .address    (bist_select ? tx_march_address : tx_address),
        .write_data (bist_select ? tx_march_data : write_data),
        .read_data  (tx_read_data)
    );

endmodule

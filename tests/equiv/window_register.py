import re
import sys

if len(sys.argv) != 2:
    sys.exit('usage: window_register.py FILE (the coincidence source, rewritten with W through one register)')
path = sys.argv[1]
text = open(path).read()
if 'module coincidence' not in text:
    sys.exit(f'no module coincidence in {path}')
header_end = text.index(');\n', text.index('module coincidence')) + 3
port = re.compile(r'^(\s*input\s+logic\s+\[7:0\]\s+)window,', re.M)
if not port.search(text[:header_end]):
    sys.exit('no window input in the port list')
body = re.sub(r'\bwindow\b', 'window_used', text[header_end:])
register = '''
  logic [7:0] window_used;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_used <= 8'd16;
    end else begin
      window_used <= window;
    end
  end
'''
open(path, 'w').write(text[:header_end] + register + body)
